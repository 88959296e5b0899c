Floorplan, power grid and scan
==============================

The layout follows the data flow.
In a slice, frames enter from the top's dispatch on the north edge, pass the
shaper and the queue manager's write side, are stored in a band of eight
SRAMs across the middle, and leave from the read side, the scheduler and
header insertion to the modulator pins on the south edge.
The top is a band along its north edge (ingress, parser, classifier, frame
FIFO and dispatch) over a row of four slices, with each slice's modulator
port on the die's south edge straight beneath it.
The scripts find every macro, port and flop by query, so that they follow the
RTL's sizes without edits.
A slice SRAM is told from the others of its master by its instance name,
which must hold ``token`` (or ``bucket``, ``shaper``), ``bank`` and its
index, or ``flow_table``.

Slice
-----

Outline
~~~~~~~

The core's area comes from the starting utilization of 53%, which counts
standard cells, taps and macros over the core, and its shape from the top,
which must come to about 3:1 with four slices in a row.

.. list-table:: Macro band, west to east
   :header-rows: 1

   * - Pair
     - West macro, MY (pins east)
     - East macro, R0 (pins west)
     - Width (um)
   * - 1
     - token buckets, ``fakeram_256x64`` (16.72)
     - cell links, ``fakeram7_256x32`` (8.36)
     - 30.08
   * - 2
     - bank 0, ``fakeram_256x64``
     - bank 1, ``fakeram_256x64``
     - 38.44
   * - 3
     - bank 2, ``fakeram_256x64``
     - bank 3, ``fakeram_256x64``
     - 38.44
   * - 4
     - head, tail and count, ``fakeram7_256x34`` (8.93)
     - flow table, ``fakeram_256x64``
     - 30.65

Each width includes the 5 um pin channel, so the band is 137.61 um wide.
The core's area is

   A = (A_cells + A_macros) / (0.53 - 0.004).

A_cells counts every flop at the area of its scan twin, since the scan swap
follows the floorplan, and 0.4% of the core is left for taps.
The die adds a 1.08 um margin (four rows) on every side.

The top (see below) adds 25.4 um of channels and edges to four slice widths,
and 64.32 um of south gap and band to one slice height.
With W and H the core's width and height, the top comes to 3:1 when

   4 (W + 2.16) + 25.4 = 3 (H + 2.16 + 64.32), that is 4 W - 3 H = 165.4 um,

and W x H = A gives

   H = (sqrt(165.4^2 + 48 A) - 165.4) / 6.

W is then A / H in whole sites, and never under the band's width, and H is
rounded to whole rows of 0.27 um.
The band is flush with the core's west and east edges, because rows of a few
microns beside a macro get no taps.
Where the core is wider than the band, the pairs stand apart by equal gaps in
whole sites.
A gap under 7.5 um holds no row, so it keeps no cells and leaves M2 to M4 free
for wires across the band.

.. list-table:: Slice outline by synthesis
   :header-rows: 1

   * - Synthesis
     - A_cells (um2)
     - Core (um)
     - Die (um)
     - Top (um)
   * - ``place_3``, 8 bonding groups, band width
     - 7,247
     - 137.646 x 168.210
     - 139.806 x 170.370
     - 585.792 x 235.440 (2.5:1)
   * - ``route_3``, 4 bonding groups, shaped for 3:1
     - 6,604
     - 150.660 x 145.800
     - 152.820 x 147.960
     - 637.632 x 211.680 (3.0:1)

Up to run ``route_2`` the band alone set the core's width, and the top came to
2.5:1.

Placement
~~~~~~~~~

The band sits across the middle of the core, on a row boundary.
Receive, shaper and enqueue logic are meant to place north of it, dequeue,
scheduler, header insertion and the egress registers south of it.
Only the pins and the SRAMs' channels pull them there.
An inclusive region over either half cannot hold them, because it leaves the
unnamed gates no rows outside it.
The floorplan check reports the share of each half's named cells that landed
on its side (52% and 39% in run ``place_3``).

The four pin channels hold no rows, so no standard cell can sit in them: the
taps step drops every row piece shorter than one and a half channel widths.
Each channel's mouth, north and south, has a soft placement blockage of
9.32 x 4.32 um (the channel and 2.16 um on each side).
Global placement leaves it empty, and the legalizer and the repair steps can
still put the SRAM inputs' hold buffers there, about five a pin.

.. list-table:: Slice pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North, middle half
     - ``disp_*``, ``disp_ready``, ``verdict_*``, ``rst_n``, ``test_mode``,
       ``scan_en``, ``scan_in``, ``scan_out``
     - M5
   * - North, centre
     - ``clk``
     - M5
   * - South, middle half
     - ``mod_*``
     - M5
   * - West, above the band
     - ``ring_in_*``, ``ring_clk``, ``ring_rst_n``
     - M4
   * - East, above the band
     - ``ring_out_*``
     - M4

Signals route on M2 to M6, which leaves M7 over the slice to the top.

Power grid
~~~~~~~~~~

.. list-table:: Slice grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
     - Connects to
   * - M1, M2
     - Follow-pins on every row boundary
     - 0.018, 0.54
     - each other and M5
   * - M5
     - Vertical straps
     - 0.12, 5.4
     - M2 and M6
   * - M6
     - Horizontal straps, the slice's supply pins
     - 0.288, 5.4
     - M5
   * - M5 over each macro
     - Vertical straps crossing the macro's M4 rails
     - 0.12, 2.7
     - M4 and M6

Top
---

Outline
~~~~~~~

The slices stand in a row about 5 um above the south edge, at least 5 um
apart and 5 um from the west and east edges, and the top band above them is
65 um tall.
With W and H the slice's outline,

   die width = 2 x 5 + 4 W + 3 x 5 um, die height = 5 + H + 65 um,

each snapped to the grids below.
A slice of 145 x 114 um gives the planned 605 x 179 um, and the outline
follows the slice's abstract at every run.
The slice of run ``place_3`` gave 585.792 x 235.440 um, 2.5:1.
From run ``route_3`` the slice is shaped for the top (see the slice's outline),
and its 152.820 x 147.960 um give 637.632 x 211.680 um, 3.0:1.
The band was 60 um tall until then.
With it, the strip between the slices and the classifier's ways is 5.4 um
tall, and the wires from the band's middle to the dispatch stages, which run
there under the ways, left 1,900 to 2,500 violations in detailed routing once
the placement moved (trial placements at densities of 0.68 and 0.55 and with
10 um pin channels).
A 65 um band gives that strip 10.8 um, and the same netlist then routed with
no violation, so the outline is 637.632 x 218.160 um, 2.9:1.
Slice origins snap to 0.432 um in x (sites and M5 tracks alike) and 2.16 um in
y, so that the slices' pins lie on the top's tracks.
The row then stands 4.32 um above the south edge, and the channels are
5.35 um wide in run ``place_3``.

Top band
~~~~~~~~

The classifier's four ``fakeram_256x64`` ways stand as two facing pairs (MY
then R0, each around a 5 um pin channel with soft mouths as in the slice),
21.6 um apart, centred under the ingress pins.
Their top edge is 10.8 um below the core's, which leaves a strip for the
ingress registers within 20 um of their pins.
The parser's and frame FIFO's logic places between and below the pairs.

Two kinds of register are held by inclusive regions, which are small enough
to leave the other logic its rows:

* each slice's dispatch stage (``g_stage[N]``) in a box over the middle half
  of slice N and 10.8 um tall, right above its dispatch pins, so that the long
  wire of the dispatch bus lies ahead of the stage and not behind it
* the ingress registers (``u_ingress``) in the strip between the ways and the
  north edge, 60 um wide, under their pins

Left free in run ``place_3``, the placer drew all four stages toward the
frame FIFO, and put the ``ingress_ready`` register 43 um from its pin.

Rows cover the whole core and are cut around the slices and the ways with a
halo of one row, so row pieces stay in the 5 um channels between the slices
and along the west and east edges.
These pieces hold taps and the repeaters of nets that run between the slices.
A soft blockage keeps the placer's logic out of them, because a cell there can
reach nothing but along the channel while the slices block M2 to M6 (in run
``route_11`` the channel between slices 1 and 2 overflowed in global routing
without it).
The ways' pin channels keep their row pieces under a hard blockage, and their
taps are taken out, so that no cell sits between the pins.
Until run ``route_10`` the top had rows only in the band and the strip south of
the slices, and the sign-off's placement check stopped on them.

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
   * - North, 60 um about the centre
     - ``ingress_*``, ``ingress_ready``, ``rst_n``
     - M5
   * - North, centre
     - ``clk``
     - M5
   * - South, beneath slice N
     - ``modN_*``, each at the x of the slice pin it joins
     - M5
   * - West, in the band
     - ``ring_*``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4

Signals route on M2 to M7, over the slices on M7 alone.

Power grid
~~~~~~~~~~

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
     - Where
   * - M1, M2
     - Follow-pins
     - 0.018, 0.54
     - Rows of the band, channels and edges
   * - M5, M6
     - Straps as in the slice
     - as in the slice
     - Top band
   * - M7
     - Vertical straps
     - 0.544, 10.8
     - Whole die, slices included
   * - M8
     - Horizontal straps
     - 1.6, 20
     - Whole die
   * - M9
     - Vertical straps
     - 1.6, 20
     - Whole die

M6 and M8 both run horizontally, so the M7 straps are what joins the slices'
M6 pins to the upper grid.
Each strap set is a VDD and VSS pair, so every rail has an M9 strap each
20 um, and any bump on the 40 um grid of each rail lands on a strap of its
own rail.
With M7 straps of each rail every 10.8 um, each of a slice's M6 pin straps,
about 138 um long, is fed through twelve or thirteen V6 via arrays.
The V6 cuts (M6 to M7) are set 0.34 by 0.08 um apart and the V8 cuts (M8 to
M9) 0.114 um, because the default via arrays break the kit's cut spacing.

Slice abstract
--------------

After placement the flow writes the slice's abstract for the top: a LEF with
its outline, pins and blocked layers, and a Liberty timing view at each of
SS, TT and FF.
Each view is written in a session of its own with one corner loaded, and
from the slice's constraints without their driving cells, which would
otherwise count into every arc.
``scan_en`` is left free in the views, so that they keep the scan arcs and
the top can time the lockup latch that follows each slice.
The top places with these views, so its placed slack rests on a placed slice
with ideal clocks and is an estimate.
Once the slice is routed, the flow writes the same views again from the routed
layout, with its extracted wires and its built clock tree, in ``final/``
beside the slice's database.
The top's clock tree, routing and sign-off use these.

Clocks
------

``clk`` enters each level at the centre of its north edge, and ``ring_clk``
at the slice's west edge and the top's west edge.
Placement times the clocks as ideal.
The clock tree is built after placement from LVT buffers alone, with its skew
bounded to 25 ps, and the clock wires estimated on M5.

.. list-table:: Clock tree rules
   :header-rows: 1

   * - Sinks
     - Rule
   * - SRAM clock pins
     - Taken off the clock net while the tree is built, then each given a leaf
       buffer of its own, of the nearest register leaf's size and driven from
       that leaf's parent, so that no clock gate lies above it
   * - Slice ``clk`` pins at the top
     - Left on the tree as sinks, so that the tree builder takes the slice's
       insertion delay from its routed view and delivers ``clk`` to the slice
       early by that much
   * - Every other register and clock gate
     - The tree builder's own clusters

An SRAM pin (25 fF) hung straight on a register leaf slowed that leaf and
came 50 ps after the registers at SS, which its inputs paid in hold buffers
(``first_route``).
Setup and hold are repaired after the tree with the slow and the fast corner
loaded, scan shift first and then the functional mode, each with 15 ps of
hold in hand.
Every port that meets logic gets a buffer of its own before the tree, so that
each port that switches has one, and slew is repaired right after, with a
fifth of each limit in hand, because a port buffer may now drive a whole
fanout tree (``scan_en`` at the top, ``top_signoff``).

Scan
----

Synthesis maps every flop to ``DFFHQNx1`` to ``x3``.
After the floorplan each is rebuilt as the ``SDFHx1`` to ``x3`` of the same
drive and flavor, with ``SE`` on ``scan_en``.
After a first global placement the flops are stitched by location, then
placed again with the chains in.

* The ``clk`` flops are cut into four strips of equal count, west to east, one
  a chain. Each chain runs down the west half of its strip and back up the
  east half.
* The ``ring_clk`` flops form chain 4.
* A synchronizer's second stage follows its first stage directly, so no chain
  ends on a first stage.
* Each chain is spliced between ``scan_in[k]`` and whatever the RTL drove from
  it, so the RTL's gating of ``scan_out`` with ``scan_en`` stays at the end.
* At the top, chain ``k`` runs through the top's own flops and then slices 0
  to 3. A lockup latch (``DLLx1``, on the chain's clock) stands ahead of
  each slice.

``SDFH`` gives only ``QN``, so each flop inverts.
The flow writes each chain's clock, length, inversion and end flops to
``scan_chains.txt`` beside the placed database.

Cell list
---------

``flow/cell_list.py`` reads the installed kit at every build and writes
``cells/withdrawn.txt``: every cell named ``xp33``, every cell whose
schematic netlist has four or more transistors in series between a supply
and its output, and every SLVT flop, latch and clock gate (by the Liberty
groups ``ff``, ``latch`` and ``clock_gating_integrated_cell``).
A series stack is traced over transistors of one type through nodes that join
only such channels and are neither ports nor gates.
Synthesis and every repair step bar the list.

.. list-table:: Withdrawn cells, RVT, LVT and SLVT together
   :header-rows: 1

   * - Reason
     - Cells
   * - One-third drive (``xp33``)
     - 90
   * - Four or more in series
     - 45
   * - SLVT flop, latch or clock gate
     - 33
   * - In all
     - 168 of 627

Checks
------

``make check`` runs the flow's own checks on both placed levels.

.. list-table:: Own checks
   :header-rows: 1

   * - Check
     - Rule
   * - ``flow/check_cells.py``
     - No withdrawn cell, SLVT at most 32% of instances (taps, fill and decap
       not counted)
   * - ``flow/check_floorplan.py``, utilization
     - Slice at 53% +- 0.5 at the floorplan
   * - ``flow/check_floorplan.py``, macros
     - R0 or MY only, in facing pairs around channels of 4.5 to 5.5 um
   * - ``flow/check_floorplan.py``, keep-outs
     - No cells in a pin channel, which has no rows (slice) or a hard
       blockage over it (top), and a soft blockage at each mouth
   * - ``flow/check_floorplan.py``, pins
     - Every pin on its edge, each ``modN`` pin beneath its slice's own
   * - ``flow/check_floorplan.py``, slices
     - Four slices at the top, all R0, at most 10 um apart
   * - ``flow/check_floorplan.py``, anchored registers
     - Every dispatch stage cell over its own slice and within 20 um of it,
       every ingress cell within 20 um of the ingress pins
   * - ``flow/check_floorplan.py``, layers
     - The floorplan's routing layers are the limits file's, no signal pin
       above the top layer
   * - ``flow/check_floorplan.py``, chains
     - Four ``clk`` chains and one ``ring_clk`` chain, the ``clk`` ones
       within 2% of each other, every scan flop on one, none ending on a
       synchronizer's first stage, four lockup latches a chain at the top

``make check-cases`` shows that ``check_cells.py`` fails on a netlist with a
withdrawn cell and on one that is half SLVT (``tests/cases``).
The floorplan check failed on run ``place_1``, whose macros had moved off
their keep-outs.
