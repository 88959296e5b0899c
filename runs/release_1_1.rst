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
