Run t10: wider column gaps, the routed block
============================================

Run t9 kept the 50 um north channel and skipped repair at global route, which
had spent 24 minutes on hold at the macro pins and then stopped on congestion
(GRT-0232). Without that repair the routed nets that run around the macro
stacks were never buffered, and sign-off read -9.92 ns of setup, 1,493 slew
misses and a clock pin at 1,152 ps of slew, on a 3.3 mm clock net that went
round the south stack. Two trials from t9 followed, 7 threads each:

- Repair at global route kept, gaps of 60 um, the route allowed to end with
  overflow (x): the incremental route after repair stopped on congestion.
- Gaps of 80 um in place of 60 um, repair at global route kept (y, run t10):
  global route had no overflow after 26 passes, repair inserted 4,160 buffers
  for slew and capacitance and 791 hold buffers, and the incremental route
  converged.

Detailed routing of t10 (commit 15a02f2) ended
with no violations and no antenna violations after one repair round. The
whole sign-off ran on it with ``--record`` (``runs/signoff.csv``). The quick
part of that run, read before the decks finished::

    fail setup/func/slow_1p08V_125C: -2.7734 ns, u_stream_centre.exit_group[1]$_DFFE_PN0P_/Q
         to u_stream_centre.column_exit[33]$_DFF_PN0_/D; 188 of 9128 endpoints miss, by 110.6 ns in all
    fail hold/func/fast_1p32V_m40C: -0.045925 ns, u_ring_b1_g2.macro_data[0]$_DFFE_PP_/Q
         to u_ring_b1_g2.u_sram.u_macro/A_DIN[0]; 17 of 9123 endpoints miss
    fail clocks slew/func/typ_1p20V_25C: 176.29 ps (at most 150), 1 of 3512 pins over

.. list-table::
   :header-rows: 1

   * - Figure
     - t8 (sign-off)
     - t9 (sign-off)
     - t10 (sign-off)
   * - setup, slow corner (ns)
     - -7.32 (305 endpoints)
     - -9.92 (334)
     - -2.77 (188)
   * - hold, worst corner (ns)
     - -0.13 (68 endpoints)
     - -0.35 (222)
     - -0.19 on ``scan_out[8]``, -0.046 on 17 macro pins
   * - slew misses, slow corner
     - 432 pins
     - 1,493 pins
     - 202 pins
   * - clock slew over 150 ps
     - 2 pins, 335 ps
     - 8 pins, 1,152 ps
     - 1 pin, 176 ps
   * - router violations, antennas
     - 0, 0
     - 0, 0
     - 0, 0
   * - outline (um)
     - 2,570.88 x 1,398.60
     - 2,570.88 x 1,379.70
     - 2,610.24 x 1,379.70 (1.89:1)

Own scripts on t10:

- ``scan_shift.py`` on the routed database: all nine chains shift (430 or 431
  registers on ``clk``, 71 on ``pclk``), SCAN PASS.
- ``check_floorplan.py`` on the placed database: all rules pass; utilization
  40.2% at the start, band density 58.2%.
- ``utilization.py``: 49.0% final (0.6102 mm2 of cells, fill, taps and 221
  antenna diodes left out).
- ``clock_report.py`` on the routed database with the placement estimate:
  ``clk`` skew 0.539 ns at the slow corner and 0.374 ns at the fast one,
  insertion 2.36 to 2.90 ns (slow); R9 passes with 761 free sink places near
  the tracker; R10 fails on two macros at the slow corner,
  ``u_control.u_coef_store.u_coef2`` by 0.393 ns and ``u_ring_b0_g0`` by
  0.384 ns, against 0.3 ns. It was not run with extracted parasitics.
- Hold buffers on macro inputs: 116 sit on a net ahead of its macro fan-out,
  107 drive one pin each, of which 70 split a macro pin from scan-chain loads on
  the same register output. The plan's rule (buffers on the shared nets only)
  is not fully met.

Not done here: no repair on the routed database (the scripted attempt of run
t9 did not route), so the misses above stand. The column exit select and the
set load register's readback fan-out are the next RTL candidates; the RTL is
frozen, so either needs a report-based reason in its commit.

``make views`` on the routed database (4 threads, about 4 minutes) wrote the
GDS, LEF, netlist, Liberty and SPEF for the slow, typical and fast corners, each
in a session of its own, and both mode SDCs; its corner check passed (1.08 V
125 C, 1.2 V 25 C and 1.32 V -40 C, 208 arcs each, every loaded net annotated).
