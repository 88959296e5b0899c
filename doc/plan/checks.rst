Own sign-off checks
===================

The sign-off command judges each level alone, and the top sees each slice
only through its abstract.
A few things of the design are therefore checked by the project's own
scripts in ``checks/``: scan shift through the real netlists, control outputs
after reset, timing and clock arrival across both levels at once, and the
cell and utilization targets of the final netlists.
``make signoff`` rebuilds both levels, runs the sign-off command on the slice
and the top with the same build folder (``BUILD``), and then runs these checks
with ``make signoff-own``.
Every step runs whatever the others gave, and the target fails when any of
them failed.

.. list-table:: Own checks
   :header-rows: 1

   * - Target
     - Script
     - Input
     - Rule
   * - ``scan-shift``
     - ``checks/scan_shift.py``
     - Final netlist of each level, ``4_cts_scan_chains.txt`` (the chains
       as threaded again at the clock tree stage)
     - Every chain shifts with the length and inversion that the flow wrote,
       and at the top passes its own segment and then slices 0 to 3
   * - ``reset-x``
     - ``checks/reset_x.py``
     - RTL of each level
     - No control output is unknown after reset, in four states
   * - ``flat-timing``
     - ``checks/flat_timing.tcl``
     - Final netlists and parasitics of both levels
     - Setup and hold slack not negative at SS and FF, in ``func`` and
       ``shift``
   * - ``clock-arrival``
     - ``checks/clock_arrival.tcl``
     - Final netlists and parasitics of both levels
     - Insertion delay and port register skew of each level reported, each
       slice's mean clock arrival within 30 ps of the top's at SS, TT and FF
   * - ``lockup-latches``
     - ``checks/lockup_latches.tcl``
     - Final netlists and parasitics of both levels
     - In shift every lockup latch drives scan inputs alone; the paths into
       the latches reported in both modes with the time that they borrow
   * - ``final-cells``
     - ``flow/check_cells.py``
     - Final DEF of each level
     - No withdrawn cell, SLVT at most 32% of instances
   * - ``utilization``
     - ``flow/check_floorplan.py``
     - Slice floorplan
     - 53% at the floorplan, with the rest of the floorplan check
   * - ``equiv-final``
     - The equivalence job of the placed levels
     - Final slice netlist and the slice's RTL
     - Equal with ``scan_en`` and ``test_mode`` held at 0, scan outputs left
       out

Running the checks
------------------

Run ``make signoff-own`` from the checkout's root after a build.
The checks read the stage named by ``FINAL_STAGE`` (``6_final`` by default)
from the build folder (``BUILD``), and write their benches, logs and reports
to ``build/checks``.
The simulations use 4 threads, and the whole set took about 8 minutes in run
``route_15``, most of it in the flat timing and clock arrival sessions.

To check a placed build before routing, name its stage and relax the timing
checks to estimates:

.. code-block:: sh

   make signoff-own FINAL_STAGE=3_place
   make flat-timing FINAL_STAGE=3_place FLAT_SIGNOFF=0 FLAT_CLOCKS=ideal

With ``FLAT_SIGNOFF=1``, the default, the timing checks refuse to pass
without parasitics of both levels or without built clock trees.

Scan shift
----------

Each level's final netlist is simulated with the kit's cell models, with
``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns.
Every chain gets its own pseudo-random sequence from a 16-bit LFSR, and
``scan_out`` is sampled 1 ns before each rising edge, for the longest chain's
length plus 256 cycles.
The check then looks for the delay and polarity at which ``scan_out``
repeats ``scan_in`` in every cycle after the delay.
Exactly one must be found, and it must equal the chain's length and inversion
in ``scan_chains.txt``.
An unknown sample after the delay fails the chain.

At the top the bench also samples each slice's ``scan_in`` pins.
Slice ``N`` must see the chain's input after the top's own segment and ``N``
slice chains, which shows the order of the segments and that each lockup
latch adds no cycle.

The kit ships behavioral models for its RVT cells only.
``checks/kit_models.py`` writes them to ``build/checks/asap7_cells.v`` at run
time, once for each flavor under the flavor's cell names, since the flavors
differ only in timing.
Every flop and latch output is delayed by 10 ps there, because in a run
without cell delays a flop on a deeper leaf of the clock tree would take its
neighbour's new value.
The SRAMs take the project's models from ``tb/models``.

Control outputs after reset
---------------------------

Each level's RTL runs in the simulator in four states, so registers start
unknown.
Both resets are asserted for 10 ``ring_clk`` cycles and then released, and
the run goes on for 600 ``clk`` cycles, past the initialization sweep.
Every other input is held at 0, ``scan_en`` and ``test_mode`` included.
From the fifth ``ring_clk`` cycle of the reset on, each control output is
sampled at every falling edge of ``clk`` and must never be unknown.
The control outputs are found by name among the level's ports:
``*_valid``, ``*_ready``, ``*_start``, ``*_end``, ``*_credit_init``,
``verdict_*`` and ``scan_out``.

Flat timing
-----------

The final netlists of both levels are linked flat, the slice's parasitics are
read under each of ``u_slice0`` to ``u_slice3``, and the top's are read
beside them.
The top's constraints set each mode, so the dispatch, modulator and scan
paths between the levels are timed as wires and cells on both sides, the
lockup latches included.
Each of SS and FF in each of ``func`` and ``shift`` runs as its own session.
With the trees built, the top's port delays count from the mean clock
arrival over the registers of both levels, so a slice whose clock lands off
the top's mean moves the budgets of the top's ports as well.
A corner takes its own parasitics file (``6_final_ss.spef``) where the flow
extracts one per corner, and the stage's single file otherwise.
The worst setup and hold slack and the five worst paths of each group go to
``build/checks/flat``.

Without parasitics the nets have no wire delay, the output says so, and the
figures are estimates.

Clock arrival
-------------

With the built trees propagated, the check takes the clock arrival at every
``clk`` register of each level, at SS, TT and FF.
It runs on the slice alone, from its own constraints and parasitics, and
then on both levels flat as in the timing check.
The mean is the level's insertion delay, and each slice's mean must lie within
the 30 ps given in :doc:`budgets` of the top's mean.
The check also reports the skew (largest less smallest arrival) over each
level's port registers.
These are the ``clk`` registers that take one of the level's inputs or drive
one of its outputs through logic alone, with clocks, resets and scan ports
left out.
The check stops when ``clk`` still drives more than 64 pins directly,
because no tree has been built.

Lockup latches
--------------

The top's 20 lockup latches stand behind each segment of a chain, the slices'
segments and the top's own.
Flat, in shift, the check follows each latch's output to the ends it reaches
and fails on any end that is not a register's scan input or a ``scan_out``
port, so no functional path can run through a latch.
In both modes it writes the paths into the latches, with the time that each
borrows, to ``build/checks/flat``.
In the functional mode a slice holds its ``scan_out`` low, so the latches
behind the slices have no timed path there when flat, while the top alone
times them through the slice's view.

Resets, workload, scan and four states
--------------------------------------

Five tests are required of the design beside the sign-off command's checks.
The testbench runs named here are those of Testbenches (Slice runs, Top
runs), and the own checks are those above.
The bench results come from the sign-off's bench check of both levels
(``signoff run ... --only design,bench``) on the RTL of commit ``2a44305``
with the testbenches that add the top's ``map`` run, and the four-state
results from ``make reset-x`` on the same RTL.

.. list-table:: Required tests
   :header-rows: 1

   * - Test
     - Run
     - Result
   * - ``rst_n`` alone, in mid-traffic
     - Slice ``clk_reset`` and ``credit_init``, top ``resets``
     - Pass. Every port low until ``mod_credit_init`` (slice) or all four
       pulses (top), a ring read busy during the sweep, every admitted frame
       sent and no channel over-sent afterwards
   * - ``ring_rst_n`` alone, in mid-traffic
     - Slice ``ring_reset``, top ``resets``
     - Pass. No frame lost, flow 17 old or new after each of eight resets
       across a shaper command, ``SCRATCH`` of the other nodes unchanged
   * - An access in the first cycle after ``rst_n`` ends
     - Slice ``clk_reset``: a frame waiting at the dispatch pins and a
       ``SCRATCH`` write timed to each of five ring edges around
       ``mod_credit_init``; top ``resets``: a word waiting at the ingress pins;
       slice ``credit_init``: credit returns on the pins from the first cycle
       after the pulse
     - Pass. The waiting frame and word were taken as ``disp_ready`` and
       ``ingress_ready`` rose, and were dropped for want of tokens (slice)
       and counted as a miss (top). Returns from the first cycle were
       ignored until the 17th, and every ``CREDIT_c`` then matched the
       modulator's buffer. Headers that reached the node
       9.8 and 9.1 ns before the pulse were answered busy and wrote nothing,
       the one 0.5 ns after it (the first ring edge) and those 11.2 and
       20.8 ns after it were served
   * - An access in the first cycle after ``ring_rst_n`` ends
     - Slice ``ring_reset``: a read in the first ring cycle after each of
       eight releases, then ``SCRATCH`` writes driven 1, 2 and 3 ring cycles
       after a release; top ``resets``: the first access after a ring reset
     - Pass. Requests driven in the first ring cycle were not seen, because
       the node is still in reset for two edges, as the interface allows.
       Those driven 2 and 3 cycles after the release were served
   * - Sustained workload, throughput and activity for power
     - Top ``workload``, slice ``workload``; the sign-off's power check takes
       its activity from the run named ``workload``
     - Pass. Top ingress 1.0000 words per cycle over 23,566 cycles; slice
       egress and ingress 1.0000 over 42,433 cycles, decisions within 8
       cycles
   * - Scan shift through every chain
     - ``scan-shift`` on the final netlists of both levels
     - Not run on this RTL, since it needs a layout build (see below)
   * - Four states, no unknown control output after reset
     - ``reset-x`` on the RTL of both levels
     - Pass. None of the 9 control outputs of the slice and the 19 of the
       top was unknown in any of 644 samples

.. list-table:: Final design, from ``make signoff-own`` on the final build
   :header-rows: 1

   * - Check
     - Run
     - Result
   * - Scan shift, slice
     - ``scan-shift``, run ``route_21``
     - Pass: four ``clk`` chains of 2,914 to 3,025 flops and one ``ring_clk``
       chain of 107, each seen at its length and inversion
   * - Scan shift, top
     - ``scan-shift``, run ``route_21``
     - Pass: four ``clk`` chains of 13,512 to 13,956 flops and one
       ``ring_clk`` chain of 569, each with four lockup latches, and each
       slice's ``scan_in`` seen after the top's segment and the slices before
       it
   * - Four states, no unknown control output after reset
     - ``reset-x``, run ``route_21``
     - Pass: no control output unknown in any of 644 samples

Bad cases
---------

Every check is seen to fail on a bad input kept in ``tests/cases``.
``make signoff-own-cases`` runs them and requires each failure, with its
message, and ``make check-cases``, which the landing checks run, includes it.

.. list-table:: Bad cases
   :header-rows: 1

   * - Check
     - Case
     - Failure
   * - Scan shift
     - ``scan_short.v``: chain 2 skips its second flop, against a description
       of five 3-flop chains (``scan_short_chains.txt``)
     - Chain 2 seen as 2 flops, true
   * - Control outputs after reset
     - ``reset_x_unreset.sv``: ``frame_valid`` has no reset
     - ``frame_valid`` unknown in every sample
   * - Flat timing
     - ``flat_case.v`` with ``flat_case.sdc``: 25 inverters into
       ``u_block0`` at a 100 ps clock
     - Negative setup and hold slack
   * - Flat timing in sign-off
     - The same case without parasitics
     - Refused
   * - Clock arrival
     - The same case: ``u_block1`` is clocked through nine buffers
     - ``u_block1`` 205 ps late at SS
   * - Lockup latches
     - ``lockup_case.v`` with ``lockup_case.sdc``: a latch into a register's
       data input
     - The latch drives 1 other end, ``capture/D``
   * - Cells
     - ``cells_withdrawn.v``, ``cells_slvt.v`` (the flow's own cases)
     - Withdrawn cell, SLVT share over the limit
   * - Cells per unit (a report)
     - ``units_stray.v``: a register outside any unit
     - The cell is named and the total differs
   * - Hold buffers by interface (a report)
     - ``hold_unread.v``: a hold buffer whose output reaches no pin
     - 1 hold buffer leads to no pin
   * - The top's kept layout (``top-layout``)
     - ``flat_case.v`` in place of the top's final DEF
     - The sha256 differs from release 1.0.1's
   * - The final slice's equivalence with its RTL (``equiv-final``)
     - Release 1.0.1's final slice against the RTL of release 1.1, run by
       hand, not in ``check-cases``, because it takes the proof's whole time
       budget
     - Undecided when the budget ran out (exit 2), which fails the check
