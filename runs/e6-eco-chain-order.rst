Trial e6: the ECO's new registers placed in their chains by zone
================================================================

Release 1.5's ECO revision misses the scan rule that no chain link turns back
across a macro stack: chain 7 turns back at ``track_offset[3]`` and
``track_offset[5]`` (``runs/release-1.5.rst``). ``eco.tcl`` cuts each new
register in just ahead of the nearest register of the base on its clock,
chosen by distance from its planned place before legalisation.

``flow/shandur_vid/trials/eco_chain_order.py`` (not run by the flow) reads the
base's and the ECO's final databases of release 1.5, takes the nine chains of
each, and places the 18 new registers again by cheapest insertion: each at the
link of its clock's chains whose two ends leave it in zone order and that adds
the least wire, at the registers' legalised places. It writes nothing. Run
from the project's root on release 1.5's build::

    openroad -python -no_splash -exit flow/shandur_vid/trials/eco_chain_order.py \
        build/flow/results/ihp-sg13g2/shandur_vid/repaired/6_final.odb \
        build/flow/results/ihp-sg13g2/shandur_vid/eco/6_final.odb

Output::

    18 new registers
    ECO order: 2 links turn back [(7, 'u_control.u_regs.track_offset\\[3\\]$_DFFE_PN0P_'), (7, 'u_control.u_regs.track_offset\\[5\\]$_DFFE_PN0P_')]; the new registers add 2206.9 um of chain
    zone order: 0 links turn back []; the new registers add 1697.5 um of chain
    lengths 443 444 443 447 443 444 445 457 71

Its count of links that turn back in the ECO's own order is the scan rule's
(the same two registers). In zone order no link turns back and the new
registers add 509 um less chain wire (Manhattan, between origins); chains 6
and 7 would hold 445 and 457 registers. Only the order was computed: no net
was changed, routed or shifted, so whether the ECO then routes and times as
well is not known. Doing the same in ``eco.tcl`` after legalisation, and
running the ECO lane and its sign-off again, is the next step; the trial's
two helper functions repeat ``scripts/check_floorplan.py``'s.
