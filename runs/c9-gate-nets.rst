Run c9: clock gates on earlier tree nets, and where the routed skew comes from
==============================================================================

Release 1.3's base misses the project's own clock targets on its extracted
wires (``clk`` skew 1.120 ns slow for 0.40, R10 on 8 macros, worst 0.475 ns),
while the same tree read 0.48 ns on the placement estimate (runs c0 to c8,
``runs/t19-t21-tree-and-global-repair.rst``). Run c9 tried the step that the
open items named as not yet tried, and then measured each clock wire on both
wire models to find what routing adds.

Both parts ran at commit d10a20d, whose base flow is release 1.3's, in scratch
clones of this session: a second clean build of the base (``make final`` at 7
threads, which also serves as the repeat build of release 1.4) and a copy of its
placed database for the trial. The trial's placement, rebuilt at 2 threads,
was byte for byte the one of the 7-thread build (``cmp`` of ``1_synth.odb`` and
``3_place.odb``).

Clock gates on earlier nets (not kept)
--------------------------------------

``flow/shandur_vid/trials/gate_hang.tcl``, sourced from the tree step after the
constraints are read again, takes each of the 33 clock gates whose registers
arrive more than 0.05 ns after the free registers within 250 um, and hangs it
on a net of the free tree whose driver stands within 300 um, has room under the
fanout limit, and arrives earlier by that amount; buffers left driving nothing
are removed. Two rounds. It moved 16 gates in the first round and 1 in the
second, and removed 8 delay buffers. The four ring port output gates of the
south ports (``u_ring_b0_g2``, ``b0_g3``, ``b1_g2``, ``b1_g3``) found no net
early enough within reach and stayed on ``clkbuf_leaf_7_clk``.

``scripts/clock_report.py`` on the two trees, placement estimate, slow corner:

.. list-table::
   :header-rows: 1

   * - Tree
     - ``clk`` skew (ns)
     - gated registers (ns)
     - R10 worst (ns)
     - nets across a stack
     - hold buffers after the tree
   * - release 1.3's (clean build of this session)
     - 0.480
     - 2.350 to 2.747
     - 0.251, pass
     - 35
     - 422
   * - c9
     - 0.441
     - 2.308 to 2.733
     - 0.237, pass
     - 35
     - 464

On the estimate the tree was nearly balanced already, so the step had little to
take. It was not kept, since the extracted skew comes from elsewhere (below).

What routing adds
-----------------

``scripts/clock_wire_delay.tcl`` reads each clock net's wire delay (driver
output to its latest load) on the estimate and on an extraction with the
platform's rules, both at the slow corner, on the detailed-routed base
``5_2_route.odb`` of the clean build (before route repair). Largest additions::

    clock net | wire delay estimate, extracted, added (ns) | driver output arrival estimate, extracted (ns) | load of the largest step
    delaynet_30_clk | 0.055 0.396 +0.341 | 1.942 1.706 | clkbuf_leaf_7_clk
    clknet_6_63_0_clk_regs | 0.135 0.273 +0.138 | 2.395 2.200 | clkbuf_leaf_126_clk_regs
    clknet_6_51_0_clk_regs | 0.195 0.312 +0.117 | 2.386 2.204 | clkbuf_macro_9
    clknet_6_45_0_clk_regs | 0.117 0.227 +0.110 | 2.396 2.181 | clkbuf_leaf_131_clk_regs
    clknet_6_40_0_clk_regs | 0.104 0.211 +0.107 | 2.396 2.184 | clkbuf_leaf_175_clk_regs
    clknet_6_8_0_clk_regs | 0.147 0.242 +0.095 | 2.373 2.161 | clkbuf_leaf_248_clk_regs
    clknet_6_23_0_clk_regs | 0.124 0.213 +0.088 | 2.383 2.189 | clkbuf_leaf_112_clk_regs

On release 1.4's base database at SIGNOFF PASS (``6_final.odb``, after route repair
and the last-violation stage) with the hand-off's slow SPEF, whose capacitance
is 1.12 times nominal, the same nets lead: ``delaynet_30_clk`` adds 0.370 ns
and the trunks ``clknet_6_*_clk_regs`` 0.12 to 0.16 ns.

Everything else in the tree is faster extracted than estimated: the driver
outputs of the band arrive about 0.2 ns earlier, and the output nets of eight
of the twelve ring port gates 0.12 to 0.38 ns earlier. The outputs of the four
south port gates on ``clkbuf_leaf_7_clk`` arrive 0.27 to 0.30 ns later (2.73 to
2.76 ns against 2.46 ns on the estimate), so the registers behind them end about
0.5 ns after their peers. The cause is one net of the gate branch:

- ``delaynet_30_clk`` joins ``delaybuf_30_clk`` at (724.8, 570.8) um in the band
  to ``clkbuf_leaf_7_clk`` at (869.8, 234.4) um in the south channel and to
  ``delaybuf_29_clk`` at (508.3, 653.9) um. Its pins span 781 um; routed, it is
  2,508 um long, since it crosses the south stacks, which no vertical wire may
  cross, and goes round them. Its buffers are ``sg13g2_buf_16``.
- ``clknet_leaf_7_clk`` then runs 902 um along the south channel to the four
  gates, two at x = 444 to 451 um and two at x = 1,279 to 1,283 um.
- The trunks into the channels (``clknet_6_*_clk_regs``) route 1,798 and
  1,959 um for spans of 721 and 749 um (``clknet_6_63_0`` and ``clknet_6_51_0``)
  and add 0.09 to 0.14 ns each.

The tree builder's estimate draws every wire straight over the macros, so it
balances these branches as if the stacks were not there. What would address it,
not tried here: keep the gate branch's nets on one side of a stack (a gate's
delay chain placed on its gate's side, with one crossing per channel on a
trunk routed through a gap), split ``clknet_leaf_7_clk`` into a leaf beside each
pair of gates, and time the tree step on a wire model that routes round the
macros, or on a global route, before it is accepted.
