Release 1.2
===========

Release 1.2 lays both levels out again from release 1.1's RTL with a flow
that spends less on hold: the scan chains are threaded again after the clock
tree, leaf by leaf, each SRAM is clocked ahead of the registers that drive
it, and the hold margins are set where the flow's estimate meets sign-off's
reading.
The RTL and the testbench are release 1.1's.

Baseline: release 1.1
---------------------

Every figure in this section comes from the build of run ``route_21`` (a
fresh clone of ``85abac1``, release 1.1), read before the flow changed.

Hold buffers by interface
~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-buffers`` on each level's final netlist (a buffer that pads
several interfaces counts a share to each, so the rows can differ from the
total by one):

.. list-table::
   :header-rows: 1

   * - Interface
     - ``dpe_slice``
     - ``dpe_top``
   * - Scan inputs of registers
     - 4,347
     - 3,208
   * - SRAM inputs
     - 793
     - 16
   * - Modulator outputs (the top's output ports)
     - none
     - 1
   * - Ingress (the slice's receive unit, the top's ingress unit)
     - 202
     - 162
   * - Other register inputs
     - 73 (credit 33, flow table 19, scheduler 8, others 13)
     - 43 (classifier 42, frame FIFO 1)
   * - All
     - 5,416 of 49,748 cells in the netlist
     - 3,431 of 34,259 cells in the netlist

Cells, area, power and timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From each level's sign-off report of ``route_21`` (``report.json``); power is
the sign-off's, on its own simulated workload at 900 MHz, and the top's
counts the four slices through their views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe_slice``
     - ``dpe_top``
   * - Placed cells
     - 49,740
     - 34,251
   * - Standard-cell area
     - 7,556.2 um2
     - 5,042.7 um2
   * - Power (of which macros, the slices at the top)
     - 35.35 mW (24.10 mW)
     - 156.79 mW (153.42 mW)
   * - Leakage, clock power
     - 1.058 mW, 4.182 mW
     - 0.544 mW, 1.489 mW
   * - IR drop
     - 0.26%
     - 2.11%
   * - Setup, worst over modes and corners
     - +49.2 ps (``func``, SS)
     - +36.5 ps (``func``, SS)
   * - Hold, worst over modes and corners
     - +8.6 ps (``shift``, FF)
     - +3.2 ps (FF, both modes)
   * - Scan chain lengths
     - 2,942, 3,025, 2,914, 2,915 (``clk``) and 107 (``ring_clk``)
     - 13,626, 13,956, 13,512, 13,516 and 569, slices included

Flat timing across both levels read +18.5 ps of setup and +5.3 ps of hold,
and the slices' mean clock arrival lay -19.0 to +4.4 ps from the top's.

The flow's end against sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's last report on extracted parasitics read the slice's hold at
+13.8 ps (after the ECO's repair) and the top's at +5.3 ps; sign-off read
+8.6 and +3.2 ps.
Sign-off reads hold 5.2 ps lower than the flow's end in the slice and 2.1 ps
lower at the top.

Clock arrival between scan neighbours
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-skew`` (``checks/scan_skew.tcl``) times the final netlists in
scan shift at FF on the flow's parasitics, takes the worst hold path into
every scan input, and subtracts the launching register's clock arrival from
the capturing flop's.
The slice alone and the top in the flat netlist:

.. code-block:: text

   dpe_slice: 11898 pairs, capture minus launch: min -15.5, median -0.0, 90th 1.7, max 12.9 ps; hold slack min 13.8 ps
     -20..-15: 1  -15..-10: 9  -10..-5: 121  -5..0: 5880  0..+5: 5740  +5..+10: 139  +10..+15: 8
   dpe_top:    7562 pairs, capture minus launch: min -36.7, median 0.0, 90th 6.6, max 35.5 ps; hold slack min 5.3 ps
     -40..-35: 3  -35..-30: 19  -30..-25: 43  -25..-20: 33  -20..-15: 87  -15..-10: 207  -10..-5: 742
     -5..0: 2624  0..+5: 2670  +5..+10: 726  +10..+15: 220  +15..+20: 98  +20..+25: 21  +25..+30: 53
     +30..+35: 14  +35..+40: 2

In the slice 98% of neighbours lie within 5.3 ps of each other; at the top
98% lie within 23 ps.
Counting the hold buffers ahead of each scan input (a script over the final
netlist and these pairs, not committed) shows what the buffers answer:

.. list-table::
   :header-rows: 1

   * - Buffers ahead of the scan input
     - Slice pairs, median capture minus launch, least hold slack
     - Top pairs, median capture minus launch, least hold slack
   * - 0
     - 8,141, -0.0 ps, +13.8 ps
     - 4,532, -0.0 ps, +5.4 ps
   * - 1
     - 3,181, +0.3 ps, +16.9 ps
     - 2,851, +1.6 ps, +5.3 ps
   * - 2
     - 562, +1.0 ps, +23.6 ps
     - 174, +10.0 ps, +6.3 ps
   * - 3
     - 14, +1.8 ps, +36.1 ps
     - 5, +13.6 ps, +15.9 ps

Most padded neighbours share their launcher's clock arrival within a few
picoseconds, as the unpadded ones do, and a direct connection between such
neighbours kept 14 ps of hold or more at FF in the routed slice.
So the skew between neighbours explains the top's second and third buffers,
not most of the buffering: that came from the 15 ps (slice) and 12 ps (top)
of hold that the flow kept in hand on placement estimates at the clock tree
stage, and the slice's further 10 ps on global routes.

SRAM inputs in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Timed on ``route_21``'s final slice with its flow parasitics (a probe script,
not committed):

* The SRAM views ask 50 ps of hold and 50 ps (``fakeram7``) or 55 ps
  (``fakeram_256x64``) of setup on every input, at every corner, since the
  macros have one view.
* Each SRAM's clock came from a leaf buffer of its own (``BUFx4``) on the
  parent of the nearest register leaf, and with the macro pin's 25 fF that
  buffer took 59 to 67 ps at SS against 33 to 44 ps for a register leaf.
  The SRAM clock pins arrived 4 to 20 ps after their drivers' at FF (median
  +14.7 ps) and 6 to 38 ps after at SS.
* Hold into the SRAM inputs at FF was +22.6 ps at the least, behind 793
  buffers; the worst setup path into an SRAM input (+22.8 ps at SS) carried
  three of them, 150 ps.
* The SRAMs' read paths had 466 ps of setup slack at SS, at the least.

The macro's hold and the late macro clock, not the tree's balancing, made the
padding: the read side can give the SRAM clock tens of picoseconds of lead.

The flow's changes
------------------

Scan chains ordered after the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Placement still stitches the chains by location, as before, because the top
reads each slice chain's length from the placed slice.
The clock tree stage then runs ``flow/scan_order.tcl`` once the tree, the
SRAM clock taps and (at the top) the slices' clock pads are in place, and
before any hold repair.
It decides as follows:

1. It follows each chain from its ``scan_in`` port through the scan inputs,
   across buffers and pairs of inverters that placement's repair may have
   put in, to collect the chain's own flops, and finds the pin that takes
   the chain on past them: the gate ahead of ``scan_out`` in the slice, the
   lockup latch ahead of the first slice at the top.
2. It groups the flops of each clock by the leaf net that clocks them; a
   synchronizer's second stage stays right behind its first stage.
3. It orders the leaves by their centres along a snake through the core:
   two columns a chain, from west to east, down one column and up the next.
   Inside a leaf it goes from each flop to the nearest one not yet taken.
4. It cuts that order into the clock's chains at the lengths that placement
   gave them, west to east, so chain count, lengths, inversion, ports and the
   top's lockup latches stay as they were, and the top's chain description
   stays that of the placed slice.
5. Where two neighbours sit under different leaves, it compares their clock
   arrival at SS on placement parasitics, and puts a lockup latch
   (``DLLx1``, clocked by the launching flop's leaf, named
   ``scan_lockup_leaf_*``) between them if the capturing flop's clock
   arrives more than 30 ps after the launching flop's.
   In run ``route_24`` 22 steps in the slice passed the bound and took a
   latch, and none at the top; in the trials on the wider outline of
   ``route_22`` and ``route_23`` none did.
6. It rewires the scan inputs and the chain's tail, takes off the buffers
   and inverters that served only the old connections, and writes
   ``4_cts_scan_chains.txt``, which the scan shift check reads.

.. list-table::
   :header-rows: 1

   * - Run ``route_24``
     - ``dpe_slice``
     - ``dpe_top`` (own flops)
   * - Neighbours on different leaves as stitched at placement
     - 8,252 of 11,898
     - 5,880 of 7,562
   * - Neighbours on different leaves after the ordering
     - 669
     - 884
   * - Lockup latches added
     - 22
     - none
   * - Capture minus launch at FF, 1st to 99th percentile, release 1.1
     - -5.2 to +5.3 ps
     - -23.0 to +22.6 ps
   * - The same after the ordering
     - -1.8 to +1.8 ps
     - -10.1 to +9.8 ps

SRAM clocks
~~~~~~~~~~~

The baseline showed the SRAMs clocked after their drivers against a hold
requirement of 50 ps.
The SRAM clock pins stay off the tree while it is built, as before, and each
SRAM then gets its own ``BUFx12f`` on the parent of the nearest register
leaf.
The buffer then climbs the tree one buffer at a time, timing the design on
placement parasitics after each step, until the SRAM's clock arrives at least
40 ps before the mean clock arrival at SS of the registers that drive its
inputs (found with ``get_fanin``).
The read paths, with 466 ps of setup slack at SS, pay nothing for the lead,
and the input paths, which had 170 ps without their hold buffers, keep most
of it.
A first trial (``route_22``) stopped at the step nearest the target, which
left three bank SRAMs only 27 to 29 ps ahead and 238 buffers on SRAM inputs;
climbing until the lead is reached took them to 57 to 63 ps ahead and the
SRAM inputs to 129 buffers (``route_23``).
In the release run ``route_24`` the slice's eight SRAMs lead their drivers by
48.9 to 84.0 ps at SS after two or three steps, and their inputs hold 94
buffers against 793 in release 1.1; the top's four classifier SRAMs lead by
56.0 to 74.2 ps, and their inputs hold none against 16.
A step can pass the target by a whole buffer's delay, as the 84.0 ps of one
bank shows; the slice's worst setup path does not touch an SRAM.

Hold margins
~~~~~~~~~~~~

* Clock tree stage, on placement estimates: hold is repaired only where the
  estimate misses it (margin 0), in both modes.
  Release 1.1 kept 15 ps (slice) and 12 ps (top) in hand here.
* Global routes: the slice repairs setup only, with 10 ps in hand, and the
  top repairs nothing.
  The top's clock read 110 ps later on global routes than once extracted
  (run ``route_9``), so its setup repair there padded ends for hold against
  a clock that was not there (74 buffers in ``route_14``); its setup is now
  repaired after routing, on extracted parasitics, with the clock as routed.
* After detailed routing, both levels repair setup and hold on extracted
  parasitics in each mode, with the router rerouting and extracting after
  each round.
  The hold margin is +5.0 ps, which the targets ask of sign-off, plus the
  most that sign-off has read below the flow's end at that level: 5.2 ps in
  the slice (release 1.1) and 2.6 ps at the top (trial ``route_22``: +7.8 ps
  at the flow's end, +5.2 ps at sign-off; 2.1 ps in release 1.1), each
  rounded up by under a picosecond, so 10.5 ps and 8.5 ps.

The output step that took hold buffers off the top's modulator outputs
stays; it took none off in the trials or in ``route_24``.

Frozen sections
~~~~~~~~~~~~~~~

The sign-off's ``[frozen]`` sections of release 1.1 kept the slice's ports,
pins, pin order and outline against release 1.0.1's routed slice, and the
top's netlist, tree and logic against release 1.0.1's top, because release
1.1 changed the slice by an ECO inside a kept top.
Release 1.2 lays both levels out again from synthesis, so there is no start
to compare with and both sections come out.
The slice's floorplan script now holds its core at the outline of RTL
freeze, which releases 1.0.1 and 1.1 had, and the top's floorplan follows
from it; the pins keep their edges and layers, and their places along the
edges come out of the new layout (Scan ports and pins, below).
Release 1.1 still builds from its own commit: ``git checkout 85abac1`` in a
clone that also holds release 1.0.1's commit ``7adf99e``, and ``make
signoff`` there rebuilds release 1.0.1 and applies the ECO, as run
``route_21`` did.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What ran
     - Outcome
   * - ``route_22``
     - The new flow in the working tree, the SRAM taps stopping at the step
       nearest the target, the top's margin at 7.5 ps; ``signoff run
       --only`` on timing, clocks and electrical at both levels, power and
       IR drop at the slice; ``make scan-shift``
     - Every check run passed; slice hold +12.6 ps, top hold +5.2 ps against
       +7.8 ps at the flow's end; 837 and 334 hold buffers; the slice 153.4
       x 148.8 um, over its die area goal
   * - ``route_23``
     - As ``route_22`` with the SRAM taps climbing until the lead is reached;
       flow figures, ``make flat-timing clock-arrival scan-skew``
     - 714 and 254 hold buffers; flat +53.1 ps setup and +7.6 ps hold; the
       same outline as ``route_22``
   * - Three fresh clones
     - ``make signoff`` of ``6527e79``, ``3544f48`` and ``f263f9d``
     - Stopped before any sign-off figure: the first to raise the top's
       margin once ``route_22``'s sign-off reading came in, the second when
       the slice's outline was seen over its goal, and the third after its
       build, when the slice's 22 new lockup latches needed a listing in the
       slice's sign-off
   * - ``route_24``
     - ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
       ``a15dd7a`` with an empty build folder and the locked limits and
       testbench beside it
     - ``SIGNOFF PASS dpe_slice: 28 passed``. The top's sign-off stopped on
       ``size`` and ``equiv``, whose ``[files] synth`` still named release
       1.0.1's netlist; with that line mended (``f7a9642``, pulled into the
       same clone, which leaves every build input as it was), the top's
       sign-off ran again and ``make signoff-own`` ran in that clone:
       ``SIGNOFF PASS dpe_top: 29 passed`` with ``levels`` and DRC, and
       ``signoff-own: PASS``
   * - ``route_24``, hand-off
     - ``make handoff`` in the same clone
     - Every view of both levels written and read back, 15 a level, in
       3 minutes
   * - ``route_24``, release runs
     - ``signoff run signoff/dpe_slice.toml --release`` in the same clone
     - ``SIGNOFF PASS dpe_slice: 29 passed`` with ``record`` 20 of 20, in 24
       minutes; ``signoff run signoff/dpe_top.toml --release -j 10`` was
       stopped unfinished after 56 minutes, with the 26 checks that had ended
       all passing and DRC, ``levels``, ``goals`` and ``record`` still to
       come

The release's own figures all come from ``route_24``.

The flow's end against sign-off in ``route_24``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Hold at the flow's end
     - Hold at sign-off
     - Gap
   * - ``dpe_slice``
     - +13.6 ps (the last report, in ``func``); the repair in ``shift``
       ended at +13.9 ps
     - +4.7 ps (``shift``, FF, ``rst_n`` into the reset synchronizer's
       first stage)
     - 8.9 ps
   * - ``dpe_top``
     - +8.5 ps
     - +7.5 ps
     - 1.0 ps

The slice's worst sign-off end is an input: ``rst_n`` in scan shift, into
``u_reset_sync.first``, whose clock arrives 45 ps at FF after the register
that the constraints take as the reference of every port delay.
Timed afterwards in a session of its own with the flow's timer, parasitics
and the shift constraints alone (a probe script, not committed), that end
reads +8.3 ps on ``route_24``'s final slice, under the 10.5 ps margin,
while the shift pass of the repair after routing ended at +13.9 ps over
every end it timed.
The repair never timed it: the routing stage reads the functional
constraints first, and a second ``read_sdc`` adds to what the first set
without taking it away, so the functional ``set_false_path -hold -from
rst_n`` (the reset is a crossing there) was still in force when the shift
constraints were read for the shift pass.
The clock tree stage reads shift first and padded that end only to its
margin of 0 ps on placement estimates.
Sign-off, which reads each mode alone, then found +4.7 ps, 0.3 ps under the
target.
The fix is to repair each mode after routing in a session of its own;
reading shift first instead would leave the shift constraints' port delays
in force for the functional pass.
It is not in this release.
A working-tree trial that only added a last shift pass after the functional
one (not committed) did not repair that end either, which is how the cause
came to light.
The other ends kept the margin: the release 1.1 measurement held for
register-to-register ends.

Scan ports and pins
~~~~~~~~~~~~~~~~~~~

Chain ``k`` still enters at ``scan_in[k]`` and leaves at ``scan_out[k]`` at
both levels, on its own clock, and the top's chain ``k`` still runs through
its own flops and then chain ``k`` of slices 0 to 3.
The slice's pins keep their edges and layers, but their places along the
edges come out of this layout, since nothing freezes them now: the scan
pins' order along the north edge differs from release 1.1's, and the top is
laid out around the new places.

Sign-off excerpts
-----------------

Run ``route_24``, from each level's verdict (``build/checks/verdict_*.txt``)
and ``make signoff-own``, the equivalence checker's verdict line shortened:

.. code-block:: text

   SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-own: scan-shift
   scan_shift: dpe_slice: PASS
   scan_shift: dpe_top: PASS
   signoff-own: reset-x
   reset_x: dpe_slice: PASS
   reset_x: dpe_top: PASS
   signoff-own: flat-timing
   flat_timing: dpe_top SS func: setup 1.8 ps, hold 25.2 ps, paths in build/checks/flat/flat_ss_func.rpt
   flat_timing: dpe_top FF func: setup 208.7 ps, hold 5.5 ps, paths in build/checks/flat/flat_ff_func.rpt
   signoff-own: clock-arrival
   clock_arrival: dpe_top SS func: PASS
   clock_arrival: dpe_top TT func: PASS
   clock_arrival: dpe_top FF func: PASS
   signoff-own: lockup-latches
   lockup_latches: dpe_top SS shift: PASS
   lockup_latches: dpe_top SS func: PASS
   signoff-own: final-cells
   check_cells: slice-final: SLVT 512 of 45494, 1.1% (limit 32%)
   check_cells: top-final: SLVT 1470 of 30704, 4.8% (limit 32%)
   signoff-own: utilization
   check_floorplan: dpe_slice: pass utilization 53.2% at the floorplan, target 53%
   signoff-own: equiv-final
   Verdict: EQUIVALENT (exit 0), the final slice netlist against its RTL
   signoff-own: PASS

Not done
--------

* DRC outside the sign-off's drawn windows.
* Gate-level simulation beyond the sign-off's own ``gatesim`` and the scan
  shift check.
* A second attempt at the slice's +5.0 ps hold target, with each mode's
  repair after routing in a session of its own (see above).
* ``make scan-skew`` is a measurement that no target reads; it has no bad
  case, since it judges nothing.
