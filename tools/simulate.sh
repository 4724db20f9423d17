#!/usr/bin/env bash
# Four-state simulation for the project's own checks: simulate.sh [--kit] TOP FILE...
set -euo pipefail

# The kit's cell and SRAM models, without their specify blocks, for netlists and for RTL that instantiates cells
options=()
if [[ ${1:-} == --kit ]]; then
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
