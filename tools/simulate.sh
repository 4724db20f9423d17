#!/usr/bin/env bash
# Four-state simulation for the project's own checks: simulate.sh [--gates] TOP FILE...
set -euo pipefail

# Gate netlists run from X with the kit's cell models, without their specify blocks
options=()
if [[ ${1:-} == --gates ]]; then
    cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    options=(-nospecify
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v
        $srams/RM_IHPSG13_2P_512x16_c2_bm_bist.v
        $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
    shift
fi
top=$1
shift

exec poppy sim --top "$top" --threads "${SIM_THREADS:-3}" --build-threads "${SIM_THREADS:-3}" \
    --seed "${SIM_SEED:-1}" "${options[@]}" "$@"
