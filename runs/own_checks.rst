Own sign-off checks, placed and routed
======================================

The own sign-off checks were first run on the placed netlists of run
``place_5``, before either level had a clock tree or parasitics.
The final stage did not exist yet, so the checks read ``3_place`` in its
place:

.. code-block:: sh

   make signoff-own FINAL_STAGE=3_place
   make flat-timing FINAL_STAGE=3_place FLAT_SIGNOFF=0 FLAT_CLOCKS=ideal

.. list-table:: Results, run ``place_5``
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift, slice
     - pass, chains of 3,141, 3,141, 3,140, 3,141 and 107 flops
   * - Scan shift, top
     - pass, chains of 14,422, 14,420, 14,416, 14,420 and 569 flops, each
       entering slices 0 to 3 in order
   * - Control outputs after reset
     - pass, 9 outputs of the slice and 19 of the top
   * - Flat timing, sign-off
     - fail, no parasitics
   * - Flat timing, estimate
     - fail, hold (below)
   * - Clock arrival
     - fail, no clock tree
   * - Withdrawn cells and SLVT share
     - pass, none and 7.6% in the slice, none and 5.9% in the top
   * - Slice utilization at the floorplan
     - pass, 52.9%

Scan shift
----------

Every chain matched its description on the first run, at both levels.
At the top the bench saw each slice's input after the top's own segment and
the slices before it:

.. code-block:: text

   scan_shift: dpe_top: chain 0 on clk: described 14422 flops, true, 4 lockup latches; seen 14422 flops true: PASS
   scan_shift: dpe_top: chain 0: slice 0 input after 1858 flops; seen 1858 flops true: PASS
   scan_shift: dpe_top: chain 0: slice 3 input after 11281 flops; seen 11281 flops inverted: PASS
   scan_shift: dpe_top: chain 4 on ring_clk: described 569 flops, inverted, 4 lockup latches; seen 569 flops inverted: PASS

The slice's shift took 2 seconds in the simulator and the top's 7 seconds.

Flat timing
-----------

Without parasitics and with ideal clocks, the flat design meets setup at both
corners and misses hold at both:

.. list-table:: Flat slack, placed netlists, no wires, ideal clocks (ps)
   :header-rows: 1

   * - Corner
     - Mode
     - Setup
     - Hold
   * - SS
     - ``func``
     - 102.1
     - -7.9
   * - SS
     - ``shift``
     - 825.9
     - -7.9
   * - FF
     - ``func``
     - 306.5
     - -10.1
   * - FF
     - ``shift``
     - 971.5
     - -10.1

The worst setup path is the shaper's refill inside each slice
(``multiply_steps`` to ``cap_sum_taken``).
At FF in ``func``, 1,302 endpoints miss hold, 2,968 ps in all.
1,168 of them are SRAM inputs, which need 58 ps against about 48 ps of clock
to output, as the budgets foresaw.
The other 134 are port registers that take a top input through no cell at
all, such as the credit returns:

.. code-block:: text

   Startpoint: mod0_credit_channel[3] (input port clocked by clk)
   Endpoint: u_slice0/u_egress.u_credit.return_channel[3]$_DFF_P_
     0.84    0.84 v mod0_credit_channel[3] (in)
     0.75    8.75   library hold time
    -7.91   slack (VIOLATED)

Neither is a fault of the placed design.
Port buffers, the clock trees and hold repair come after placement, and the
flat run must be repeated on the routed levels with their parasitics.

Routed slice
------------

The first routed slice (``6_final``, with its clock tree, hold buffers and
fill) was checked as soon as it was written:

.. list-table:: Routed slice
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - pass, chains of 3,154, 3,156, 3,154, 3,154 and 107 flops, through the
       inverter pairs and hold buffers that repair put on the chains
   * - Withdrawn cells and SLVT share
     - pass, none and 1.6% of 54,568 cells
   * - Clock arrival, slice alone
     - insertion 275.8 ps at SS and 161.3 ps at FF over 12,626 registers,
       skew 18.2 and 8.1 ps over its 181 port registers

A netlist taken from the routed database of an earlier build, against the
chain description of the next one, gave every ``clk`` chain 14 flops short
(3,140 seen against 3,154 described), so the check tells apart two builds
whose chains differ.

Routed levels
-------------

The first routed top came from a slice that was rebuilt right after it, so
the two did not fit: every ``clk`` chain of the top was described with the
earlier slice's chain lengths, and chains 0 and 3 shifted 4 flops longer
than described (14,477 seen against 14,473).
Its flat timing missed by 34.5 ps at SS on the modulator outputs, through
five hold buffers that the top's repair had put on the worst ``modN_data``
paths, and the slices' clocks landed 37 to 46 ps ahead of the top's
registers.
The top was then routed again on its own slice, first with
``BONDING_GROUPS`` at 8 and then at 4, and ``make signoff-own`` passed on the
second pair, every check in sign-off mode.

.. list-table:: Flat slack in ``func`` and slice clock offset, routed pairs (ps)
   :header-rows: 1

   * - Pair
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
     - Slice offset, SS
     - Slice offset, FF
   * - top on an earlier slice
     - -34.5
     - 16.5
     - 212.6
     - -4.6
     - -45.6 to -37.2
     - -31.5 to -20.6
   * - ``BONDING_GROUPS`` 8
     - 37.7
     - 23.9
     - 214.8
     - 11.6
     - -4.2 to +1.8
     - +3.9 to +14.2
   * - ``BONDING_GROUPS`` 4
     - 17.4
     - 25.7
     - 185.7
     - 6.9
     - -4.9 to +4.7
     - +15.6 to +17.5

In ``shift`` every pair keeps at least 732 ps of setup, with the same hold
as in ``func``.

.. list-table:: Last pair, ``BONDING_GROUPS`` 4
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - Scan shift
     - pass, chains of 2,914, 2,914, 2,913, 2,914 and 107 flops
     - pass, chains of 13,514, 13,512, 13,508, 13,512 and 569 flops, each
       entering slices 0 to 3 in order
   * - Clock insertion, SS and FF
     - 289.5 and 184.2 ps (alone)
     - 475.2 and 277.6 ps
   * - Port register skew, SS and FF
     - 9.7 and 9.1 ps
     - 4.1 and 3.4 ps
   * - Withdrawn cells and SLVT share
     - none, 2.8% of 48,679
     - none, 6.1% of 36,465
   * - Utilization at the floorplan
     - 52.8%
     -

The first version of the flat check counted the top's port delays from an
ideal clock while the registers saw the propagated tree, which put 429 ps
of insertion on every port path and gave -424 ps on the same modulator
outputs.
It now marks the tree as built before it reads the constraints, so the port
delays count from the registers' mean arrival, as in each level's sign-off.

Not checked
-----------

* On the placed levels, flat timing with parasitics and clock arrival,
  since neither level had a tree. On the placed top, ``clk`` drives 22,903
  pins directly, and the check stops there.
* Separate RC corners. The flow extracts one parasitics file a level, which
  the flat checks read at both SS and FF.
