Release 1.6: the ECO revision's chains in zone order
====================================================

Release 1.6 is one clean build of commit cf15281, whose ECO puts its new
registers into their chains in zone order and keeps them so to its end (run
e7, ``runs/e7-eco-zone-chains.rst``, commits ebece6f to 1d9befa):

- ``eco.tcl`` puts each new register into a chain of its own clock at its
  legalised place, at the link that keeps the chain's zone order and adds the
  least wire, and gives its scan enable a net of the ``scan_en`` tree that has
  room under the fanout limit and reaches enables of the same clock alone.
- A fourth pass of the ECO's last-violation stage (``eco_chains.tcl``) takes
  out any register that later repairs moved across a stack top and puts it
  back by the same insertion; a fifth pass then repairs its new links.
- The ECO's legaliser frees the cells within 15 um of a changed cell that finds
  no site, and ``last_fix_route.tcl`` also routes a net that an edit left
  without a wire.

The sign-off's configuration and constraints are release 1.5's. After the
build, one comment in ``flow/shandur_vid/eco.tcl`` (SCAN CHAINS) lost its
account of release 1.5's insertion; the change is to a comment alone.

Build
-----

A clean clone of commit cf15281 beside the locked limits, its ``build`` a link
to an empty cache folder, ran ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``
at the pinned 7 threads, from start to end with no hand step. Beside it ran a
development build of the same commit (run e8, below), and, once each lane's
sign-off had ended, the own timing sessions and the hand runs of the scan
scripts below, each reading this build's databases into folders of its own.

Step times (``build/signoff_steps/summary``)::

    flow             passed after 5801 s
    signoff          passed after 2225 s
    views            passed after 168 s
    scan_shift       passed after 25 s
    reset_x          passed after 2 s
    clock_report     FAILED with exit status 1 after 59 s
    check_floorplan  passed after 2 s
    eco              passed after 9991 s
    signoff_eco      passed after 2220 s
    views_eco        passed after 87 s
    eco_freeze       passed after 1 s
    eco_scan_shift   passed after 20 s
    eco_scan_rules   passed after 2 s

``make signoff`` exited with a failure, for ``clock_report`` alone (as in
releases 1.2 to 1.5). The base's stage databases up to the edit of the second
last-violation pass match the SHA-1 on record from releases 1.1 to 1.5
(``1_synth.odb`` ba3edf70d351fb0c, ``4_1_cts.odb`` 80be4b2bf01fd734,
``5_2_route.odb`` ead14d900df7c8c7, ``5_2_route_repair.odb``
f9af46adf6777676), and ``5_2_route_fix2_edited.odb`` (8da61e80415f8086) equals
the one in release 1.5's build folder. From the routing of that pass on they
differ: ``last_fix_route.tcl``
now finds 8 nets that the pass's edit left without a wire (``_09170_``,
``_09182_``, ``_09183_``, ``net5061``, ``net5062``, ``net9201`` and two
``slot_tag`` bits of the row window, FLW-0909 in its log) and routes them with
the 74 changed nets. The base's ``6_final.odb`` is 0d883182ece74595 (release
1.5: d33841ce88a41678); the ECO revision's is 3e38e2de37a6a782.

Base revision
-------------

``shandur_vid``: **SIGNOFF PASS**, 29 checks passed; frozen, rebuilt, levels,
faults and record not applicable::

    SIGNOFF PASS shandur_vid: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - func
     - shift
   * - setup, slow / typical / fast (ns)
     - +0.045 / +1.742 / +2.713; TNS 0 (release 1.5: +0.049 / +1.743 / +2.715)
     - +4.579 / +6.270 / +7.195; TNS 0
   * - hold, slow / typical / fast (ns)
     - +0.176 / +0.094 / +0.025
     - +0.176 / +0.094 / +0.025
   * - port skew, ``clk`` / ``pclk``, slow (limit)
     - 0.174 (0.5) / 0.217 (0.6) ns
     - 0.842 (1.2) / 0.217 (1.2) ns
   * - register clock pin slew (typical)
     - 101.2 ps, 0 of 3,619 pins over 150
     - the same

It times 25,620 endpoints under 17 exceptions covering 12,297, as in release
1.5; power 33.78 mW, IR drop 0.153%, DRC 0, LVS clean. Every other figure that
``--record`` wrote into ``runs/signoff.csv`` for the base is release 1.5's but
the wire length (2,974,716 um, 10 um more).

``scan_en`` alone, from ``scripts/scan_en_timing.tcl`` on the sign-off's
layout and extracted parasitics of each corner (the figures of release 1.5):

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - enables
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` registers and clock gates
     - 3,596
     - +22.741 ns
     - +0.814 ns
     - +0.085 ns (``u_ring_b0_g2.read_data[10]`` SCE)
   * - ``pclk`` registers
     - 71
     - +23.667 ns
     - +1.091 ns
     - +0.185 ns (``request_write_data[3]`` SCE)

Own scripts, in the same run: ``scan_shift.py`` passes (9 chains, 3,619
registers); ``reset_x.sh`` passes; ``check_floorplan.py`` passes;
``clock_report.py`` fails on its targets (below).

``clock_report.py`` read the figures of releases 1.2 to 1.5: ``clk`` skew
1.120 ns at the slow corner and 0.625 ns at the fast, for 0.40; R10 misses on 8
macros at the slow corner and 2 at the fast, worst ``u_ring_b0_g3`` 0.475 ns
for 0.3; 36 clock nets join cells on both sides of a stack. The cause stands in
``signoff/pending`` and in the README's Open items.

ECO revision
------------

``make eco`` ran in the ECO lane of the same ``make signoff``, on the base
above, with no hand step. ``eco.tcl`` added 583 cells, swept 315 and rerouted
1,190 nets in 4,372 s; it put each new register into a chain at its legalised
place (chains 2, 3, 6 and 7 take 1, 2, 2 and 13). The last-violation passes,
from the stage's own report on each routed pass (slow setup and TNS, fast
hold, in ns)::

    pass 1  before  slow max -1.465  -11.643 | fast min  0.019 | setup endpoints 25 | slew 13 | cap 10
            routed  slow max -0.006   -0.006 | fast min -0.158 | setup endpoints 1 | hold endpoints 1
    pass 2  routed  slow max  0.014    0.000 | fast min  0.035 | cap 1
    pass 3  routed  slow max  0.011    0.000 | fast min  0.035 | cap 0 (three nets that its setup
                                                                   repair left without a wire routed, FLW-0909)
    pass 4  track_offset[0] put back in zone order, 3 nets
            routed  slow max  0.012    0.000 | fast min  0.033 | cap 1
    pass 5  routed  slow max  0.012    0.000 | fast min  0.033 | cap 0

The lane's ``eco`` step took 9,991 s (release 1.5: 6,803 s, with three
passes), ``eco.tcl`` 4,372 s of it.

``shandur_vid-eco``: **SIGNOFF PASS**, 30 checks passed, frozen and
goals among them::

    SIGNOFF PASS shandur_vid-eco: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.009 / +1.713 / +2.693 ns (func, slow / typical / fast) and +3.225 /
+6.295 / +7.102 ns (shift); hold +0.172 / +0.094 / +0.022 ns in both modes; no
slew, capacitance or fanout miss; clock pin slew 108.4 ps, 0 of 3,637 pins over
150; 1.542% of 38,851 cells added or moved (587 added, 12 moved; 315 removed,
25 resized); 33.98 mW; IR drop 0.154%; DRC 0, LVS clean. It times 25,728
endpoints under 17 exceptions covering 12,453, as release 1.5's ECO did. Port
skew in ``shift`` is 0.842 ns for ``clk`` (limit 1.2) and 0.237 ns for
``pclk``; the sign-off's clock skew figure is 1.118 ns.

Against release 1.5's ECO (+0.045 ns), setup at the slow corner is 36 ps
thinner. Its worst path is an input, ``det_row_start`` to
``u_ingress.position[11]`` D, under the 3.9 ns port budget. The worst ``shift``
path (+3.225 ns, release 1.5's ECO +4.907 ns) is the held APB write data,
``request_write_data[12]`` to ``track_offset[0]`` D, under its bound of two core
periods; ``track_offset[0]`` is the register that pass 4 moved back into zone
order. Neither path was read further.

``scan_en`` alone, read as for the base:

.. list-table::
   :header-rows: 1

   * - ``scan_en`` to
     - enables
     - setup, slow
     - hold, slow
     - hold, fast
   * - ``clk`` registers and clock gates
     - 3,614
     - +22.700 ns
     - +0.819 ns
     - +0.086 ns (``u_ring_b0_g2.read_data[10]`` SCE)
   * - ``pclk`` registers
     - 71
     - +23.639 ns
     - +1.057 ns
     - +0.161 ns (``request_write_data[3]`` SCE)

The ``pclk`` enables, which run e7's ECO missed by -0.032 ns, meet by
+0.161 ns (release 1.5's ECO: +0.154 ns).

Scan chains of the ECO revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eco_scan_rules`` passed::

    PASS scan flops: all 3637 registers are scan flops
    PASS scan chains: 9 chains hold all 3637 registers, one clock each, 4 links across a macro stack

No link turns back across a stack (release 1.5: chain 7 at ``track_offset[3]``
and ``[5]``). ``eco_scan_shift`` passed: ``scan_shift.py`` traced 3,637 scan
flops, all on the chains, and each of the nine repeats its pattern after its
length (443, 444, 444, 446, 443, 444, 445, 457 and 71). Run again by hand on
the same database, both were seen to fail on a bad input: ``scan_shift.py
--break 7`` (``scan_out repeats scan_in 456 cycles later, expected 457``, exit
1), and ``check_floorplan.py --only scan --cut
'u_control.u_regs.track_offset\[0\]$_DFFE_PN0P_'`` (201 problems, ``chain 7
forks or breaks after 257 registers``, exit 1). ``eco_freeze`` passed: 1,252
clock cells unchanged, 18 new registers, 0 problems; the new registers stand
within 151.2 um of a pin of their leaves. The trial script
``flow/shandur_vid/trials/eco_chain_order.py`` reads 0 links turning back and
1,705.1 um of chain added by the new registers (release 1.5: 2,206.9 um).

Not done in this build: the layout pictures were not drawn again, and
``scripts/exception_count.py`` was not run again (the sign-off's exception
counts are release 1.5's for the base).

Run e8: the same ECO on release 1.5's base
-------------------------------------------

To learn early whether commit 1d9befa's choice of scan enable nets cured run
e7's hold miss, the work folder of run e7, holding release 1.5's base
(``6_final.odb`` d33841ce88a41678), ran one ``make eco NUM_CORES=7`` of commit
cf15281 from its start, beside the clean build. It is a development build on
the base of the release before, not this release's ECO revision.

- ``eco.tcl``: 590 cells added, 315 swept, 1,191 nets rerouted, 5,085 s.
- Last-violation passes (the stage's own report after each routed pass; slow
  setup and TNS, fast hold, in ns)::

      pass 1  slow max -0.011   -0.011 | fast min  0.025 | setup endpoints 1
      pass 2  slow max  0.012    0.000 | fast min  0.025 | setup endpoints 0
      pass 3  slow max  0.012    0.000 | fast min  0.025 | setup endpoints 0
      pass 4  slow max  0.013    0.000 | fast min  0.025 | track_offset[0] put back in zone order
      pass 5  slow max  0.013    0.000 | fast min  0.025 | setup endpoints 0

- After pass 1, ``scripts/scan_en_timing.tcl`` on its database and the fast
  parasitics that pass 2 extracted read the ``pclk`` enables' hold at
  +0.130 ns (run e7: the same buffer had been sized up by then).
- ``signoff run signoff/shandur_vid-eco.toml -j 7`` (without ``--record``,
  its own output folder) on the result (``6_final.odb`` da4192f982aa6acd)::

      SIGNOFF PASS shandur_vid-eco: 31 passed; not applicable: rebuilt, levels, faults

  record passes here, since its figures are within the tolerances of release
  1.5's record. Setup +0.015 ns (func, slow), hold +0.014 ns (fast), 1.562%
  of the cells changed, clock pin slew 107.3 ps.
- ``scan_en`` alone: ``clk`` enables setup +22.657 ns (slow), hold +0.080 ns
  (fast); ``pclk`` enables hold +0.169 ns (fast), +1.065 ns (slow).
- ``check_floorplan.py --only scan`` passes (4 links across a stack, none
  turning back); ``scan_shift.py`` passes on all nine chains; ``eco_freeze.py``
  finds 1,252 clock cells, 18 new registers and 0 problems. The trial script
  ``eco_chain_order.py`` reads 0 links turning back and 1,705.1 um of chain
  added by the new registers.
