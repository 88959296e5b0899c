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

Three rebuilds gave the same content: in the working tree (``route_19``), in
a fresh clone of commit ``78aa2c5`` built to GDS, and in the fresh clone of
the release run (``route_20``).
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

The fix makes a new mutant draw at the slice, and its sign-off draw catches
25 of 30, one short of the bar, with survivors that no run at the pins tells
apart from the design (``runs/mutants.rst``).
The item stands in ``signoff/pending``, and the top's ``levels`` check,
which needs the slice's run to pass, stands there with it.

Runs
----

Run ``route_20`` was a fresh clone of commit ``a92d194`` with an empty build
folder and the locked limits beside it, on this machine's 15 cores
(``THREADS=8``, ``SIGNOFF_JOBS=6``), while ``make ci`` ran in another fresh
clone with an empty HOME (passed in 26 minutes) and a development run of the
top's sign-off finished.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - ``signoff: OPEN: dpe_slice,dpe_top (signoff/pending)`` in 153
       minutes: the build (the base, the ECO, views and GDS) took 24, the
       slice's sign-off 43, the top's 82 and the own checks 4.
       ``SIGNOFF OPEN dpe_slice: 28 passed; open: mutants``,
       ``SIGNOFF OPEN dpe_top: 29 passed; open: levels``,
       ``signoff-own: PASS``; the figures went to ``runs/signoff.csv``
   * - ``make base-check`` on the clone's base
     - Both final DEFs equal to ``route_18``'s; the ECO's final slice DEF
       equal to ``route_19``'s
   * - ``make handoff``
     - All 30 views of both levels written and read back, in 2 minutes
   * - ``signoff run signoff/dpe_slice.toml --release``
     - ``SIGNOFF FAIL dpe_slice: 29 passed; failed: mutants``, in 68
       minutes beside the top's sign-off, since a release run counts no
       pending row; ``lock`` and ``record`` (20 of 20 figures) pass
   * - ``signoff run signoff/dpe_top.toml --release``
     - Not run: its ``levels`` check needs the slice's run to pass

The slice's bench check noted 41.9 s for its twelve runs and the top's
54.3 s, both over the 40 s aim.
The draws of seeds 11 and 12 were run on the slice's release benches before
the second-flow sweep: 29 of 30 and 17 of 20, and 28 of 30 and 19 of 20.
The top's were run on its release bench: 27 of 30 and 18 of 20, and 30 of 30
and 18 of 20.
The model's tests pass (41), and the model states nothing of the reader's
cell buffer, so it needed no change.

Not done
--------

* A run that reaches every value of the reader's state at a frame boundary:
  ``length_pairs`` steps the pairs of lengths and the port's phase, but not
  the link slots that the walk meets, and it passes on the four-entry
  reader; ``lengths`` keeps the failing sequence.
* A check of the fix in the egress unit test, which has no read path, or in
  the queue unit test, whose new reader runs also pass on the four-entry
  reader.
* The slice's sign-off mutant draw at its bar.
* The top's release run.
* DRC outside the sign-off's window draw (48 of the slice's 240 windows and
  282 of the top's 1,408 in this run).
