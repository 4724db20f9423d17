Run 035: the one-lane bench and the faults of the one-lane memories
===================================================================

In a fresh clone of commit 63c9818 with an empty build folder, on
2026-12-28 from 09:48 to 10:03 UTC, ``make bench-lanes1`` and then
``bash tests/faults/lanes1_faults.sh`` ran (Verilator on four threads, the
runs one after another). No layout was built, and no sign-off check ran.

.. code-block:: text

   lanes1: PASS
   axi_ready: PASS
   bench-lanes1 PASS
   FIGURE latency_cycles 28

The lanes1 case has 6,812 ``clk`` edges and 6,528 outputs: three shots of
128 beats and three of 1,024 with the high-pass off, then three of 1,024
with shift 4, with the fade levels set and each bin's amplitudes fixed at
1200 or 8000. The model counts about 1,560 faded bins per frequency in the
non-priming shots (FADED0 to FADED3 read 1,563, 1,625, 1,560 and 1,593).

Each fault case changes one line of a one-lane memory bank in a copy of the
RTL (named by the line's text), builds the one-lane bench and requires its
lanes1 run to fail with mismatches:

======================  ==================================================================  ==========
Case                    Line in the copy                                                    Mismatches
======================  ==================================================================  ==========
drift_even_write        ``drift_write_enable = valid_q[11] & ~drift_write_address[1]``      1,024
drift_even_read         ``drift_read_enable = drift_read_en & ~drift_read_address[1]``      512
drift_odd_write         ``.wr_en (valid_q[11] & drift_write_address[1])``                   512
drift_odd_read          ``.rd_en (drift_read_en & drift_read_address[1])``                  512
drift_read_bank         ``read_odd <= drift_read_address[1]``                               1,024
drift_write_row         ``drift_write_row = drift_write_address[8:0]``                      2,557
phase_even_write        ``phase_write_enable = valid_q[9] & ~phase_write_address[1]``       576
phase_even_read         ``phase_read_enable = phase_read_en & ~phase_read_address[1]``      288
phasor_even_write       ``phasor_write_enable = phasor_write & ~phasor_write_address[1]``   2,690
phasor_read_bank        ``read_odd <= phasor_read_address[1]``                              2,688
amplitude_even_write    ``amplitude_write_enable = ... & ~amplitude_write_address[1]``      2,539
amplitude_even_read     ``amplitude_read_enable = ... & ~amplitude_read_address[1]``        1,206
amplitude_odd_write     ``.wr_en (amplitude_write & amplitude_write_address[1])``           1,350
amplitude_read_bank     ``read_odd <= amplitude_read_address[1]``                           2,434
======================  ==================================================================  ==========

All fourteen fail the bench, so the script passes (exit 0).

The script's failing case: the same script, in a clone of commit 55a2337
with its case files (high-pass off in every shot, every amplitude at 8000),
from 09:44 UTC, exits 1. The six drift cases and the four amplitude cases
pass the bench there with no mismatch; the phase cases give the same 576
and 288 mismatches, and the phasor cases 1,154 and 1,152.
