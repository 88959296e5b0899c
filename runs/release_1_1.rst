Release 1.1
===========

Release 1.1 fixes the egress idle cycle of design review C9 in the slice's
RTL and brings the fix into release 1.0.1's routed slice by a functional ECO.
The top keeps its layout of release 1.0.1 and is timed and signed off with
the slice's new views.
The cause and the RTL fix are in ``runs/egress_idle.rst``.

The ECO's start
---------------

``make base`` takes release 1.0.1's files from its commit (``7adf99e``) with
``git archive``, and builds both levels to GDS with that release's own make
files at 8 threads.
``make base-check`` then compares each final DEF with run ``route_18``'s by
sha256:

.. code-block:: text

   dpe_slice/6_final.def: OK
   dpe_top/6_final.def: OK

Four rebuilds gave the same content: in the working tree (``route_19``), in
a fresh clone of commit ``78aa2c5`` built to GDS, and in the fresh clones of
runs ``route_20`` and ``route_21``.
That clone of ``78aa2c5`` also gave the ECO's final slice DEF with the same
sha256 as the working tree's.

The ECO
-------

Synthesis of the new RTL gives 40,267 cells, 136 registers more than
release 1.0.1 (the cell buffer's four new entries of 33 bits, and one more
bit each of ``cell_count``, ``last_cells`` and the buffer's pointers).
``flow/eco_netlist.py`` then gives this netlist the start's scan structure:
every flop becomes its scan twin, a flop that the start holds keeps the
start's cell, name and scan input, and each new flop joins the chain of the
start's flop whose name is nearest to its own, right after it (28 in chain 0
and 108 in chain 1).
Every chain keeps its clock, and a new flop shares its neighbour's clock
tree, whose leaves the start's chains already cross without lockup latches,
so the ECO needs no lockup latch.
The top's chain description takes each slice chain's new length four times.

The layout stage (``flow/eco.tcl``) reads the start's routed database and
takes the new netlist in by the router's netlist update, which pairs
registers by name, proves which nets still carry the same signal and keeps
the cells and wires that still serve (its messages are in
``tools/logs/eco.txt``).
Of the start's 49,354 register, block and output port inputs, 562 take
another signal.
The update brings 353 gates of the new netlist and the 136 new registers,
takes 89 cells away and adds 523, and 50,735 of the start's 51,068 cells keep
their places and 49,227 of its 50,013 nets their wires.

The update hung the new flops on two tree nets near their logic, one leaf
with 72 sinks where the start's leaves hold 13 at the median and 43 at most,
which gave the new flops 330 ps of clock latency against 228 to 276 ps
elsewhere.
The stage therefore moves each new flop to the nearest leaf of its own tree
with fewer than 24 sinks (83 moved).
The update's repair also ran with scan_en held by case analysis, so the new
flops' scan enables hung on one buffer at 0.38 ns of slew (the limit is
0.32 ns), which sign-off's ``electrical`` failed on the second try; the
stage now repairs slew with the test inputs free, as the routing stage does.
Global routing of the 1,021 changed nets left 14 tracks of overflow, which
the router rerouted with the nets around them.
The router also warned that the global routes in memory, the start's
included, overflowed their edges by 106 tracks after the update, so the
detailed routing was read closely: it took the changed nets from 768
violations to none in six iterations, and the sign-off's ``routing`` and
``drc`` checks pass on the result.
Repair on extracted parasitics in both modes then added 139 hold buffers.
The 136 new flops lie south (109) and north (27) of the first bank's macro,
between x = 35 and 56 um, where the cell buffer's first entries sit
(y = 36 to 52 um).
The routed slice's picture (``runs/dpe_slice_route.png``) was redrawn and
read, and at its scale shows no change of density there.

.. list-table:: Slice, release 1.0.1 against the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``route_18``)
     - ECO
   * - Setup and hold, worst over modes and corners (sign-off)
     - +79.1 and +7.0 ps
     - +49.2 and +8.6 ps
   * - Placed cells
     - 49,133
     - 49,740
   * - Hold buffers
     - 5,278
     - 5,416
   * - Power and IR drop
     - 35.2 mW and 0.24%
     - 35.3 mW and 0.26%
   * - Mean clock arrival at the registers, SS, TT and FF
     - 246.4, 185.4 and 150.9 ps
     - 246.8, 185.7 and 151.1 ps

The worst setup path now runs from the cell buffer's read pointer through
the eight-entry read multiplexer into a bank's address, past the hold
buffers that the macro's address pins need.

Sign-off's ``frozen`` check compares the final slice with the start's final
DEF and keeps its ports, pin shapes, pin order and outline, which the top's
layout and its reading of the slice rely on.
It passes with these figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - ``cells_added``
     - 696
   * - ``cells_removed``
     - 89
   * - ``cells_resized``
     - 16
   * - ``cells_moved``
     - 244
   * - ``nets_rerouted``
     - 1,713

The top keeps release 1.0.1's layout: its final DEF is the rebuilt base's,
and its GDS takes the slice's new GDS.
Sign-off's ``frozen`` check refuses a start that equals the final layout, so
the top's start is release 1.0.1's final netlist, against which the top's
ports, netlist, clock tree and logic are kept (4 of 4 items), and the own
check ``top-layout`` finds the top's final DEF equal to ``route_18``'s by
sha256.
With the slice's new views the top reads setup +36.5 ps and hold +3.2 ps,
as in release 1.0.1, so the top needs no ECO of its own.

The own check ``equiv-final`` proves the ECO's final netlist equal to the
new RTL with scan held off (22 s).
Run on release 1.0.1's final netlist against the new RTL, the same check
fails: the proof ran out of its time budget undecided (exit 2), which the
check takes as a failure.

Benches
-------

The slice's listed runs stay at twelve, the most that the sign-off takes.
``length_steps`` of release 1.0.1 became the first eight lengths of
``lengths``, which then runs 40 and 68 bytes and, from a power-up of its
own, 2,000 bytes, so ``length2000`` gave its place to ``length_pairs``.
``length_pairs`` sends every ordered pair of 21 length classes, each second
frame at each of the four phases of the port, with a backlog and ingress at
full rate, and checks its one egress window at 1.0000 (``tb/README.rst``,
Length pairs).
On the reader of release 1.0.1, ``lengths`` fails (``egress window: 806 words
over cycles 23832 to 24638, 0.9988 words per cycle``) and ``length_pairs``
passes, because the fault also needs the link slots that the walk meets,
which the pins do not set.
The queue unit test's new reader runs pass on that reader as well.
``back_to_back`` now ends with a sweep of a second flow's frame over 41
offsets after a lone flow's visit.
The top's ``classify`` ends with faults on the sixth word of lone frames
started in every entry of the frame buffer, which catches the three probe
survivors in its head and abort logic (``runs/mutants.rst``).

The fix makes a new mutant draw at the slice, and at commit ``a92d194`` its
sign-off draw caught 25 of 30, one short of the bar.
One survivor, the ring node's synchronized ``active``, matters only when an
access of the ``clk`` side outlives a ring reset.
The interface specification (Clocks) now states that the ring works with
``clk`` at any frequency up to 900 MHz, also below ``ring_clk``, and
``ring_reset`` ends with 16 ``SCRATCH`` writes cut by a ring reset while
``clk`` runs at 41.1 ns, after which a read must get ``IDENTITY``'s own value.
A copy of the RTL with ``active`` held at 0 fails that run with 8 errors, and
since commit ``85abac1`` the draw catches 26 of 30, at the bar.
The other survivors change nothing that a run at the pins can tell
(``runs/mutants.rst``).

Runs
----

Run ``route_21`` was a fresh clone of commit ``85abac1`` with an empty build
folder and the locked limits beside it, on this machine's 15 cores
(``THREADS=8``, ``SIGNOFF_JOBS=6``), while ``make ci`` ran in another fresh
clone with an empty HOME (passed in 21 minutes) and the slice's draws of
seeds 11 and 12 ran side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - ``signoff: PASS`` in 132 minutes: the build (the base, the ECO, views
       and GDS) took 21, the slice's sign-off 36, the top's 71 and the own
       checks 4.
       ``SIGNOFF PASS dpe_slice: 29 passed``,
       ``SIGNOFF PASS dpe_top: 30 passed`` (``levels`` and ``drc`` among
       them), ``signoff-own: PASS``; the figures written to
       ``runs/signoff.csv`` equal those of ``route_20``
   * - ``make base-check`` on the clone's base
     - Both final DEFs equal to ``route_18``'s
   * - ``make handoff``
     - All views of both levels written and read back, in 2 minutes
   * - ``signoff run signoff/dpe_slice.toml --release``
     - ``SIGNOFF PASS dpe_slice: 30 passed``, in 24 minutes; ``lock`` and
       ``record`` (20 of 20 figures against ``runs/signoff.csv``) among them
   * - ``signoff run signoff/dpe_top.toml --release``
     - ``SIGNOFF PASS dpe_top: 31 passed``, in 51 minutes; ``lock``,
       ``levels`` against the slice's release run and ``record`` (17 of 17
       figures) among them

The slice's bench check noted 34.1 s for its twelve runs and the top's
47.5 s; in run ``route_20``, beside other runs, they were 41.9 s and 54.3 s,
and in the CI run of ``85abac1`` 39.0 s and 60 s.
The slice's runs therefore meet the 40 s aim only on a machine without much
other load, and the top's do not meet it.
The draws of seeds 11 and 12 were run on the slice's bench at ``85abac1``:
29 of 30 and 17 of 20, and 28 of 30 and 19 of 20, as at the earlier release
bench.
The top's were run on its release bench: 27 of 30 and 18 of 20, and 30 of 30
and 18 of 20.
The model's tests pass (41), and the model states nothing of the reader's
cell buffer, so it needed no change.

Run ``route_20``, a fresh clone of commit ``a92d194``, ended ``signoff:
OPEN`` with the slice's mutant draw at 25 of 30 and the top's ``levels``
waiting for it; its slice release run ended ``SIGNOFF FAIL dpe_slice: 29
passed; failed: mutants``, and its top release run was not run.
Its layout, timing, power and IR figures are those of ``route_21``.

Sign-off excerpt
----------------

The check lines of the top's sign-off in run ``route_21`` (``make signoff
SIGNOFF_ARGS=--record``), with the seconds from the start of the top's
sign-off:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 64 s
   PASS  structure    7 of 7 items passed, 69 s
   PASS  equiv        6 of 6 items passed, 138 s
   N/A   antenna      the kit has no antenna rules
   PASS  rtl          6 of 6 items passed, 195 s
   PASS  frozen       4 of 4 items passed, 199 s
   PASS  design       14 of 14 items passed, 203 s
   PASS  crossings    9 of 9 items passed, 315 s
   PASS  bench        9 of 9 items passed, 629 s
   PASS  placement    4 of 4 items passed, 695 s
   PASS  coverage     3 of 3 items passed, 700 s
   PASS  gatesim      10 of 10 items passed, 1007 s
   PASS  lvs          7 of 7 items passed, 1119 s
   PASS  grid         7 of 7 items passed, 1237 s
   PASS  parasitics   3 of 3 items passed, 1454 s
   PASS  electrical   13 of 13 items passed, 1454 s
   PASS  slack        36 of 36 items passed, 1455 s
   PASS  corners      11 of 11 items passed, 1455 s
   PASS  power        4 of 4 items passed, 1642 s
   PASS  macros       11 of 11 items passed, 1694 s
   PASS  ir           2 of 2 items passed, 2352 s
   PASS  exceptions   3 of 3 items passed, 2388 s
   PASS  clocks       16 of 16 items passed, 2388 s
   PASS  constrained  19 of 19 items passed, 2389 s
   PASS  sdc          21 of 21 items passed, 2390 s
   PASS  routing      6 of 6 items passed, 2586 s
   PASS  mutants      3 of 3 items passed, 2874 s
   PASS  drc          3 of 3 items passed, 4269 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dpe_top: 30 passed; not applicable: antenna, rebuilt, faults, record

The slice's run in the same clone ended ``SIGNOFF PASS dpe_slice: 29
passed; not applicable: antenna, rebuilt, levels, faults, record``, its
mutant check with ``survivor 0``, ``6``, ``19`` and ``23`` over all modules
and ``101`` in control logic.

Not done
--------

* A run that reaches every value of the reader's state at a frame boundary:
  ``length_pairs`` steps the pairs of lengths and the port's phase, but not
  the link slots that the walk meets, and it passes on the four-entry
  reader; ``lengths`` keeps the failing sequence.
* A check of the fix in the egress unit test, which has no read path, or in
  the queue unit test, whose new reader runs also pass on the four-entry
  reader.
* A run of the top's ring reset at a slow ``clk``, which the top's survivor
  in node 0's synchronized ``active`` would need.
* DRC outside the sign-off's window draw (48 of the slice's 240 windows and
  282 of the top's 1,408 in this run).
