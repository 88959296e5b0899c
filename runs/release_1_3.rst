Release 1.3
===========

Release 1.3 mends four defects of release 1.2 in the RTL and lays both levels
out again.
This record covers the layouts of the mended RTL up to run ``route_38``, the
whole sign-off of ``33cd475`` in a fresh clone, its hand-off views and the
release runs of both levels.

The defects and their tests
---------------------------

Each test was run on release 1.2's RTL (commit ``1c96053``), where it fails,
and on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Defect
     - Test, and what it printed on release 1.2
     - Mend
   * - A ring reset at a slow ``clk`` makes the next request carry the cut
       request's data
     - Top run ``ring_cut``: ``WORDS copy moved from 4 to 26 after a write of
       0 to SNAPSHOT``, in 5, 6 and 14 of 90 resets at 41.1, 35 and 50 ns.
       Ring unit test, slow-clock trials: 483 errors
     - The ``clk`` side carries a copied request out only if the request was
       still high at the copy (``dpe_node_regs``). Passes
   * - Egress idles with short frames of many flows
     - Slice run ``many_flows``: ``24 frames in 284 cycles, 131 of them
       idle`` and ``15 frames in 106 cycles, 16 of them idle``
     - A more bit on every head event ends a visit at the decision of the
       flow's last frame, and a probe fetches a visited flow's next head
       ahead of its first dequeue, and the queue manager keeps the visited
       flow's successor when another flow enqueues behind a lone head.
       Passes: 24 frames in 153 cycles and 15 frames in 90 cycles, none
       idle
   * - A flow whose queue empties keeps its deficit
     - Slice run ``drr_deficit``: ``FLOW_DEFICIT of flow 10 after its queue
       emptied, quantum 2000 reads 1968, expected 0``, and 39 frames of 100
       bytes in the next visit where 20 are right
     - A visit that ends without a next head, or starts again in place,
       clears the flow's deficit in the flow table, and a visit ends at its
       flow's last queued frame whether or not another flow waits. Passes:
       every ``FLOW_DEFICIT`` of a drained flow reads 0
   * - ``CUT_FRAMES`` counts late faults of frames that missed
     - Top run ``cut_count``: ``CUT_FRAMES reads 12, expected 4``; the top's
       ``classify`` and the frame path unit test, whose expectations were
       corrected, fail as well
     - The frame FIFO reports a late abort as a cut frame only when the
       frame's lookup hit. Passes

Reading the mended flow table found one more fault: two deficit clears in
consecutive cycles made the second one write the first one's entry data.
Commit ``c708ae3`` holds the second clear for a cycle.
No run was seen to hit it.

Layouts
-------

The flow now repairs each mode after routing in a layout session of its own
(``flow/repair.tcl``, functional first and scan shift last), because
``read_sdc`` adds to what a session holds and the functional
``set_false_path -hold`` on ``rst_n`` had hidden release 1.2's open hold end
from the shift pass.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Slice setup / hold
     - Top setup / hold
   * - ``route_25``
     - Release 1.2's routed databases repaired again, one mode a session
     - +93.9 / +14.4 ps (flow); ``rst_n`` in shift went from -9.8 ps to
       +14.4 ps with 27 buffers
     - +5.7 / +8.7 ps (flow)
   * - ``route_26``
     - Mended RTL, area recovery in the functional pass
     - +1.5 / +12.9 ps (flow); sign-off slack +15.6 / +12.8 ps
     - -386.0 / +8.8 ps (flow), on ``rst_n`` into the slices
   * - ``route_27``
     - No area recovery
     - +60.6 / +12.8 ps (flow)
     - -267.0 / +8.7 ps (flow), on ``rst_n`` into the slices
   * - ``route_28``
     - Reset bypass kept as separate gates
     - +43.6 / +12.6 ps (flow); sign-off slack +55.4 / +12.6 ps
     - +3.8 / +8.6 ps (flow); sign-off slack +16.8 / +7.6 ps

In ``route_26`` and ``route_27`` the slice's SS view asked 416 to 547 ps of
setup at ``rst_n``, where the top's 880 ps bound leaves under 200 ps.
Synthesis had merged the reset synchronizer's test-mode bypass into one
OA222 with a consensus term, ``!rst_n | !second``, in which ``rst_n`` still
reached every flop with a synchronous reset while ``test_mode`` was 0.
The bypass is now written as a pin term and a synchronizer term, and
synthesis keeps both synchronizers' gates as written, so case analysis ends
the functional path at the synchronizer's first stage again (0 to 65 ps in
``route_28``'s view).
Area recovery is left out, since in ``route_26`` it took the slice from
+60.0 to +0.9 ps of setup on the flow's parasitics and slowed the same reset
tree.

``route_29``
------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``8feaba9`` with an
empty build folder, on 15 cores with ``THREADS=8`` and ``SIGNOFF_JOBS=8``.
The build took 8 minutes, the slice's sign-off 19, the top's 30 and the own
checks 10.

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1006 s
           fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
   SIGNOFF FAIL dpe_slice (not signed off): 27 passed; failed: mutants; ...
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpe_top (not signed off): 28 passed; failed: levels; ...
   check_floorplan: dpe_slice: FAIL utilization 54.6% at the floorplan, target 53%
   signoff: FAIL: dpe_slice,dpe_top,own checks

The slice's new survivors lie in the mended logic (the scheduler's
``stale_next``, the flow table's fresh-visit deficit and the ring reset
synchronizer's pin term) beside four of earlier draws.
The bench of ``route_29`` did not yet hold ``many_flows`` and
``drr_deficit``.
The top failed ``levels`` alone, because the slice's whole run had failed.
The slice's core is held at the outline of RTL freeze by the die-area limit
of 22,700 um2, and the mended RTL fills 54.6% of it at the floorplan, against
53% with 0.5 points of tolerance; a core at 53% would need about 23,400 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe_slice``
     - ``dpe_top``
   * - Setup, worst over modes and corners
     - +55.4 ps
     - +16.8 ps
   * - Hold, worst over modes and corners
     - +12.6 ps
     - +7.6 ps
   * - Flat timing (flow parasitics)
     -
     - +3.8 ps setup, +8.6 ps hold
   * - Placed cells, standard-cell area
     - 48,303, 7,575.2 um2
     - 30,709, 4,811.8 um2
   * - Power, IR drop
     - 35.43 mW, 0.27%
     - 157.20 mW, 2.11%
   * - Hold buffers (``make hold-buffers``, same layout as ``route_28``)
     - 754 (scan 283, SRAM 162)
     - 402 (scan 214)
   * - Mutants caught, all and control
     - 24 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - Slices against the top's mean clock arrival, SS to FF
     -
     - -12.1 to +11.8 ps

``route_30``
------------

In the working tree at ``47f6a57`` (``c708ae3`` and both slice runs added),
``signoff run signoff/dpe_slice.toml --only design,bench,coverage,mutants``
failed the bench on the two new runs:

.. code-block:: text

   FAIL  bench        14 of 16 items passed, 144 s
           fail run/test=length_pairs,many_flows: BENCH FAIL, after: ERROR cycle 56411: egress 0.9574 words per cycle with a backlog and credit
           fail run/test=registers,drr_deficit: BENCH FAIL

``route_31``
------------

The two faults that ``route_30`` showed were mended in ``288ea1e`` (a visit
ends at the decision of its flow's last queued frame even when no other flow
of the group waits) and ``68afb9a`` (an enqueue of another flow behind a lone
head leaves the successor of the flow probed at a visit's start in place).
On ``68afb9a``, in a scratch copy with the simulator's C++ built at ``-O0``
(``tb/run_bench.sh``), all 12 slice bench entries and all 7 top runs passed,
with ``egress_words_per_cycle`` 1.0000 in every slice run that reports it;
the egress unit test ended with 0 errors, the queue unit test passed 52 of
52 and the model tests 44.

.. code-block:: text

   length_pairs,many_flows  BENCH PASS   21.51s  ingress_words_per_cycle 1.0000 egress_words_per_cycle 1.0000 decision_latency_cycles 8 cycles 56407
   registers,drr_deficit    BENCH PASS   23.20s  ingress_words_per_cycle 1.0000 decision_latency_cycles 8 cycles 58521
   ring_cut                 BENCH PASS   48.98s  ingress_words_per_cycle 1.0000 cycles 16577
   cut_count                BENCH PASS   19.37s  ingress_words_per_cycle 1.0000 cycles 11335

``route_32`` and ``route_33``
-----------------------------

``route_32`` laid out ``68afb9a`` on the frozen core: slice +103.3 ps setup
and +11.9 ps hold after repair on the flow's parasitics, top +5.8 and
+8.2 ps, and 54.6% utilization at the floorplan again.
The mends add 354 registers to the slice, 256 of them a more bit for each
flow; synthesis area rose from 10,688 um2 at ``1c96053`` to 10,978 um2, of
which the scheduler's mend (``505420e``) is 257 um2.
Synthesis at high effort saved 58 um2, far from the 270 um2 that 53.5% would
need, so the floorplan changed instead (``5da210c``): the die stays at
153.036 x 148.230 um (22,684 um2, under the 22,700 um2 goal) and the core
margin drops from 1.08 um to two sites at the west and east edges and one row
at the north and south edges.
The core is 152.820 x 147.690 um, and the floorplan check reads 53.3%.
Pins reach 84 nm into the die, and the top keeps its rows a row clear of each
slice.

``route_33`` laid out ``5da210c``: slice +46.1 ps setup and +13.7 ps hold
after repair on the flow's parasitics, 48,644 placed cells at the end, 1.7%
SLVT; top +12.2 and +8.5 ps.

``route_34`` and ``route_35``
-----------------------------

On ``route_33``'s slice, ``signoff run signoff/dpe_slice.toml --only
slack,electrical,clocks`` passed slack (+57.3 ps setup, +13.4 ps hold) and
clocks, and failed electrical:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 181 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

The clock tree stage puts a buffer on every port that meets logic, and its
repair then removed 228 buffers, the one on ``rst_n`` among them, so the port
drove the reset synchronizer's first stage and the bypass's NOR2 directly.
A whole sign-off of ``5da210c`` started in a fresh clone was stopped for it
before it reached a verdict.
Commit ``d53c7d9`` makes every slice port buffer dont-touch, as the top's
output buffers already were.

``route_35`` laid out ``d53c7d9``: slice +43.7 / +13.7 ps and top +1.9 /
+8.6 ps of setup and hold after repair on the flow's parasitics.
Sign-off's slack, electrical and clocks checks passed at both levels:

.. code-block:: text

   dpe_slice  PASS electrical 13 of 13, slack 36 of 36, clocks 16 of 16; setup_slack_ns=0.059866 hold_slack_ns=0.013411
   dpe_top    PASS electrical 13 of 13, slack 36 of 36, clocks 16 of 16; setup_slack_ns=0.016937 hold_slack_ns=0.00769

On the same RTL, ``signoff run signoff/dpe_slice.toml --only
design,bench,coverage,mutants`` passed all four: bench 16 of 16, and the
mutant draw caught 27 of 30 (90%, at least 85) and 20 of 20 in control
logic.
The three survivors are the queue reader's ``last_cells`` count, the bank
stage's ``stage_valid`` and bit 31 of the link memory's write data.

``route_36``
------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of ``d53c7d9`` with
an empty build folder, on 15 cores with ``THREADS=8`` and ``SIGNOFF_JOBS=8``.

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 31 s
           fail listed: 1 [[allow]] names that match no finding: latch scan_lockup_leaf_*
   SIGNOFF FAIL dpe_slice (not signed off): 27 passed; failed: structure; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpe_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-own: PASS
   signoff: FAIL: dpe_slice,dpe_top

The slice's chains, threaded again by clock leaf after the tree, met no pair
of neighbours whose SS arrivals differ by more than 30 ps, so the flow put no
lockup latch into the slice, and the configuration's allowance for them
matched nothing.
Commit ``b99858e`` removes the allowance; it changes no build input.
Every other check of both levels passed, DRC and mutants among them, and so
did every own check.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe_slice``
     - ``dpe_top``
   * - Setup and hold, worst over modes and corners
     - +59.9 and +13.4 ps
     - +16.9 and +7.7 ps
   * - Flat timing, SS functional and FF
     -
     - +1.9 ps setup and +25.8 ps hold at SS; +8.6 ps hold at FF
   * - Die and core area
     - 22,685 and 22,570 um2
     - 139,110 and 137,260 um2
   * - Standard-cell area
     - 7,611.2 um2
     - 4,789.0 um2
   * - Power
     - 35.20 mW
     - 156.19 mW
   * - Mutants
     - pass (27 of 30 in ``route_35``'s run of the same RTL)
     - pass
   * - Utilization at the floorplan (own check)
     - 53.3%
     -

``route_37``
------------

In ``route_36``'s clone, pulled to ``b99858e``, which changes no build
input, ``signoff run signoff/dpe_slice.toml -D build=build -j 8 --record``
and then the same for ``dpe_top``:

.. code-block:: text

   SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks were not run again; they had passed on the same build in
``route_36``.

``route_38``
------------

``make signoff SIGNOFF_ARGS=--record THREADS=8 SIGNOFF_JOBS=8`` in a fresh
clone of ``33cd475`` with an empty build folder, on 15 cores, with a scratch
bench build sharing the machine for part of the time; 107 minutes in all.

.. code-block:: text

   SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff-own: PASS
   signoff: PASS

The build inputs are those of ``route_36`` (``d53c7d9``), and at eight
threads the layout came out the same: slack, area and power equal
``route_36``'s.
Its ``runs/signoff.csv`` is committed as ``71698ee``, which with
``a7fc7ca`` (a sentence of the interface) changes no build input; the clone
was pulled to ``71698ee`` for the hand-off and the release runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe_slice``
     - ``dpe_top``
   * - Setup and hold, worst over modes and SS, TT and FF
     - +59.9 and +13.4 ps
     - +16.9 and +7.7 ps
   * - Flat timing across both levels (own check)
     -
     - +1.9 ps setup (SS, functional) and +8.6 ps hold (FF)
   * - Each slice's registers from the top's mean clock arrival (own check)
     -
     - -10.4 to +3.3 ps at SS, -2.4 to +8.9 ps at TT, +2.3 to +11.8 ps at FF
   * - Placed cells and standard-cell area
     - 48,797 and 7,611.2 um2
     - 30,440 and 4,789.0 um2
   * - Hold buffers (scan inputs, SRAM inputs)
     - 818 (312, 118)
     - 326 (168)
   * - Lockup latches
     - none
     - 20
   * - SLVT share of instances (own check)
     - 2.4%
     - 6.4%
   * - Power and IR drop
     - 35.20 mW and 0.31% (release run)
     - 156.19 mW and 2.05%
   * - Mutants caught, all and in control logic
     - 27 of 30 and 20 of 20 (release run)
     - 26 of 30 and 17 of 20
   * - Utilization at the floorplan (own check)
     - 53.3%
     -

Hand-off and release runs
-------------------------

In ``route_38``'s clone at ``71698ee``:

* ``make handoff THREADS=8`` wrote and read back the 15 views of each
  level and listed them in ``build/handoff/manifest.csv``.
* ``signoff run signoff/dpe_slice.toml -D build=build -j 8 --release`` ended
  ``SIGNOFF PASS dpe_slice: 29 passed``, ``record`` 20 of 20 against the
  committed ``runs/signoff.csv``, in 34 minutes.
* ``signoff run signoff/dpe_top.toml -D build=build -j 10 --release`` then
  ended ``SIGNOFF PASS dpe_top: 30 passed``, with ``levels``, DRC and
  ``record`` 17 of 17, in 63 minutes.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  drc          3 of 3 items passed, 3776 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Release 1.3 is these runs: signed off on ``33cd475`` and released at
``71698ee``.

Beside these runs, on the same RTL at ``-O0``: ``make run`` in
``tests/unit/ring`` passed (52,946 checks in the ring test and 2,085 in the
top's ring test, 0 errors), and ``make run broken`` in ``tests/unit/top``
passed its wiring test and six frame path runs, with both corrupted
references failing as they must, once its Makefile made its build folder.

Not run or open
---------------

* No run exercises two deficit clears in consecutive cycles.
* The interface's bound of 32 cycles from a credit return on the pins comes
  from the pipeline's stages; a scratch bench run (not kept) measured 13 to
  22 cycles over 1,290 held frames, and no kept test checks the bound.
