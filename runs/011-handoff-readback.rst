Run 011: the hand-off views read back in static timing
======================================================

``make handoff`` built the views of both levels into build/handoff from the
signed-off layouts of run 008 (MANIFEST at commit f0e7d38 with the record
updates of run 008 not yet committed, 48 files). The top's DEF in the
hand-off is 97fd937e9ead3de0 and the partition's 156da8acfd486e90, the DEFs
that the whole sign-off runs passed. ``python3 scripts/handoff_readback.py``
then read them without the sign-off installation, one session a mode and
corner (40 s in all):

- the netlist: sta with pdc_top.v, the partition's pdc_chan_CORNER.lib, the
  hand-off's pdc_top_CORNER.spef and the resolved pdc_top_MODE_CORNER.sdc;
- the block: openroad with the technology LEF, pdc_top.lef and
  pdc_top_CORNER.lib in a wrapper that places pdc_top once, with the same
  resolved SDC.

Worst slack in ns, against the top's sign-off run of the same DEF:

======  ======  =====  ========  ========  ========
Mode    Corner  Side   Netlist   Block     Sign-off
======  ======  =====  ========  ========  ========
func    slow    setup  0.2686    0.5899    0.2686
func    fast    hold   0.0844    0.0930    0.0844
func    slow    hold   0.2343    0.3217    0.2343
shift   slow    setup  25.7912   25.7543   25.7911
shift   fast    hold   0.0844    0.0930    0.0844
======  ======  =====  ========  ========  ========

The netlist reads exactly what sign-off read. The block's figures hold only
the paths through its ports; per port group they follow the netlist within
26 ps (``phasor_*`` setup 0.5635 against 0.5899 ns, ``phase_*`` 1.7590
against 1.7282 ns, ``s_axi_*`` 1.6408 against 1.6219 ns). The reset inputs
read about 1.9 ns better in the block, because the constraints bound
``rst_n`` and ``axi_rst_n`` with set_max_delay while the model turns them into
recovery arcs. The abstract and the Liberty view list the same 486 signal
pins, with VDD and VSS on TopMetal2, and the netlist session left no driver
with loads unannotated.

Warnings that matter: none. check_setup reports the two resets without an
input delay (bounded by set_max_delay), one unconstrained endpoint in func
(the AXI-up synchronizer's first stage) and twelve in shift, the same with
the resolved as with the source constraints, which sign-off's constrained
check passed. The wrapper's ``current_design pdc_top`` gives one harmless
warning. Sign-off's own SPEF names 95 kept-module nets with a slash and
declares ``|`` as its divider; read against the Verilog netlist in sta it left
37 drivers partly annotated, so the hand-off's SPEF escapes those slashes and
keeps ``/``. Its content equals sign-off's otherwise.

Not read back: the typical corner, the partition alone (only through the
top), and the abstract's shapes against the GDS. The partition's Liberty views
come from the flow's extraction, scaled per corner as sign-off scales it, and
the top's from the hand-off's parasitics.
