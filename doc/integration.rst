Integration notes
=================

``dpe_top`` is the downstream packet engine as the node chip places it, one
hard block of 637.632 x 218.160 um on ASAP7 with its own power grid up to M9.
A band along its north edge holds ingress, the parser, the classifier with its
four SRAM ways, the frame FIFO and dispatch.
Below the band, four copies of the hardened slice ``dpe_slice`` stand in a row
along the south edge, one for each RF port.
Frames enter on the north edge and leave on the south edge, where each
slice's modulator port sits straight beneath it.
The register ring and the test ports are on the west edge.

Release 1.2 lays both levels out again from release 1.1's RTL with the
same floorplan scripts, the slice's core kept at its outline of RTL freeze, so
the outlines are those of release 1.1 and each pin keeps its edge and layer;
the places of the slice's pins along its edges come out of this layout,
and the top is laid out around them.
The measured figures are collected in one table at the end, each with the
run that made it, and come from run ``route_24``: ``make signoff`` in a fresh
clone of release 1.2's layout (``runs/release_1_2.rst``).
That run ends ``SIGNOFF PASS`` at both levels, and every own
check that the figures below come from passes.

The pins, protocols and registers are specified in :doc:`Interface
<interface>`, and the budgets behind the figures here are derived in
:doc:`Budgets <plan/budgets>`.

Outline and pins
----------------

.. list-table:: Outline, run ``route_24`` (the outline of RTL freeze)
   :header-rows: 1

   * - Item
     - Value
   * - Die
     - 637.632 x 218.160 um (2.92:1), core 1.08 um inside each edge
   * - Slices
     - ``u_slice0`` to ``u_slice3``, west to east, all R0, each 153.0 x
       148.2 um, with slice ``N`` at x = 5.184 + 158.112 ``N`` um and
       y = 4.32 um
   * - Channels between slices
     - 5.08 um
   * - Top band
     - 65 um tall, over the slices
   * - Signal layers
     - M2 to M7, with M7 alone over the slices
   * - Supply layers
     - M7 to M9 over the whole die, pins on M9

Place the block with its north edge towards the MAC cluster and its south
edge towards the modulators, modulator 0 at the west end.

.. list-table:: Pins by edge
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Placement
   * - North
     - ``ingress_valid``, ``ingress_data``, ``ingress_start``,
       ``ingress_end``, ``ingress_bytes``, ``ingress_ready``, ``rst_n``
     - M5
     - Within 30 um of the edge's centre, over the ingress registers
   * - North
     - ``clk``
     - M5
     - Centre of the edge
   * - South
     - ``modN_*`` (``N`` = 0 to 3)
     - M5
     - Beneath slice ``N``, each pin at the x of the slice pin that it joins
   * - West
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``,
       ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - M4
     - In the top band, above the slices
   * - East
     - none
     -
     -

The exact pin shapes are in the block's LEF (see Hand-off views).
The block uses every metal layer of the kit, for signals up to M7 and for its
grid on M7 to M9 across the whole die.
The chip must therefore route no signal over the block.
Its only connection from above is the supply onto the block's M9 straps.

Power
-----

The block has one supply (``VDD`` and ``VSS``) and no power domains.
Its supply pins are the M9 straps of the top's grid.
Each slice has its supply pins on M6, and the top's M7 straps join them to the
upper grid.

.. list-table:: Top grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width, pitch (um)
     - Where
   * - M1, M2
     - Follow-pins
     - 0.018, 0.54
     - Rows of the top band, the channels and the edges
   * - M5, M6
     - Vertical, horizontal
     - 0.12 and 0.288, 5.4
     - Top band, and the same inside each slice
   * - M7
     - Vertical
     - 0.544, 10.8
     - Whole die, slices included
   * - M8
     - Horizontal
     - 1.6, 20
     - Whole die
   * - M9
     - Vertical, supply pins
     - 1.6, 20
     - Whole die

Each strap set is a ``VDD`` and ``VSS`` pair 1.0 um apart, so each rail has
an M9 strap every 20 um.

Feed points
~~~~~~~~~~~

The top's IR analysis feeds each rail only at bumps placed on that rail's own
M9 straps.
A bump is a pad of 16 x 16 um, and the analysis takes nine feed points, 2 um
apart along the strap under each pad, rather than one point at its centre.
Each rail has a bump on every second strap of its own, 40 um apart along the
strap, so each rail's bumps form a 40 um grid.
The ``VSS`` grid is shifted from the ``VDD`` grid by 17.4 um in x and 20 um
in y.

.. list-table:: Bumps assumed by the IR analysis
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - Feed points
   * - ``VDD``
     - x = 8.68 + 40 ``i``, y = 9.07 + 40 ``j``
     - 80 (``i`` = 0 to 15, ``j`` = 0 to 4)
     - 720
   * - ``VSS``
     - x = 26.08 + 40 ``i``, y = 29.07 + 40 ``j``
     - 80 (``i`` = 0 to 15, ``j`` = 0 to 4)
     - 720

``signoff/bumps.py`` writes these points to ``signoff/dpe_top.power.toml``
from the top's DEF.
If the chip places its bumps differently, or feeds the block through a grid
of its own, write the feed points for that arrangement and run the top's IR
check again.
The drop grows with the square of the bump pitch, so a 50 um grid would give
about 1.6 times the drop of the 40 um grid.

IR budget and power
~~~~~~~~~~~~~~~~~~~

The drops of the two levels add, so the limit of 3% of the supply per rail is
shared out.
A slice may lose 0.75% from its M6 pins to its cells, and the top 2.25% from
the bumps to the slices' pins and to its own cells.
The measured drop of each level and the power of each level on its workload
run are given under Measured figures.
Both rest on the SRAMs' typical views and are estimates (see SRAMs).

The block contains no decap cells, because the routing stage fills the rows
with plain fillers only.
A decap cell's M1 can break the spacing to routed wires.
Dynamic drop has not been analyzed.

Clocks
------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift
     - Tree
   * - ``clk``
     - North centre, M5
     - 900 MHz (1,111 ps)
     - 100 MHz
     - The top's tree, with each slice's ``clk`` pin as a sink, so that each
       slice gets ``clk`` early by its own insertion delay; one or two pads
       of about 21 ps each at SS stand ahead of each slice's pin, so that the
       slices' registers meet the top's mean arrival
   * - ``ring_clk``
     - West, M4
     - 100 MHz, asynchronous to ``clk``
     - 100 MHz
     - A tree at each level

Both trees are built from LVT buffers, with skew bounded to 25 ps.
Every clock gate is an ``ICGx2_ASAP7_75t_R`` with ``scan_en`` on its test
enable.
The SRAM clock pins are never gated.
Each SRAM has a clock buffer of its own, tapped from the tree where the
SRAM's clock arrives at least 40 ps at SS before the mean arrival at the
registers that drive its inputs, since the SRAM views ask 50 ps of hold at
every corner; the SRAMs' read paths keep their setup slack.

Port budgets
~~~~~~~~~~~~

Every input and output delay in the constraints is the part of the period
used outside the block.
It is counted from the mean clock arrival at the block's own registers,
because the constraints take the register whose arrival lies nearest that
mean as the reference of every port delay.
The chip's tree must therefore deliver ``clk`` to the block's pin early by the
block's insertion delay, as the top does for each slice.
The block's share is the period less the outside share and the 33 ps of setup
uncertainty.
The minimum delay of every port is 0 ps, so the block meets hold at its port
registers with no help from the chip.

.. list-table:: Port budgets in functional mode (ps)
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Dir
     - Clock
     - Chip (outside)
     - Block (inside)
   * - ``ingress_valid``, ``ingress_data``, ``ingress_start``,
       ``ingress_end``, ``ingress_bytes``
     - North, M5
     - in
     - ``clk``
     - 720
     - 358
   * - ``ingress_ready``
     - North, M5
     - out
     - ``clk``
     - 720
     - 358
   * - ``modN_valid``, ``modN_data``, ``modN_start``, ``modN_end``,
       ``modN_last_bytes``, ``modN_channel``, ``modN_credit_init``
     - South, M5
     - out
     - ``clk``
     - 500
     - 578
   * - ``modN_credit_valid``, ``modN_credit_channel``,
       ``modN_credit_blocks``
     - South, M5
     - in
     - ``clk``
     - 500
     - 578
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_rst_n``
     - West, M4
     - in
     - ``ring_clk``
     - 5,000
     - 4,967
   * - ``ring_out_valid``, ``ring_out_data``
     - West, M4
     - out
     - ``ring_clk``
     - 5,000
     - 4,967
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - West, M4
     - in, out
     - ``clk``
     - 500
     - 578
   * - ``scan_in[4]``, ``scan_out[4]``
     - West, M4
     - in, out
     - ``ring_clk``
     - 5,000
     - 4,967
   * - ``rst_n``
     - North, M5
     - in
     - none
     - Asynchronous, at most 1,111 ps to its synchronizer, no hold check
     -
   * - ``test_mode``, ``scan_en``
     - West, M4
     - in
     - none
     - Held at 0
     -

The block's 578 ps at the modulator ports include 100 ps for the top's port
buffer and its wire from the slice's pin to the die edge.
The scan ports carry no function in this mode.
In scan shift both clocks run at 10 ns, and every port has 5,000 ps outside
against its own clock (``ring_clk`` for the ring ports and chain 4, ``clk``
for the rest).

Paths between ``clk`` and ``ring_clk`` are bounded to 1,111 ps without clock
latency and have no hold check.
Every such crossing passes a two-stage synchronizer, and the data that goes
with it is held while it crosses.
Cells and nets are derated by 5% early and late, and the SRAMs by 10%.

Measured figures gives what the runs record of each level's insertion delay
and skew.

Resets
------

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ring domain.
Both are active low and asynchronous at the pins, and each passes a two-stage
synchronizer on its own clock in the top and in every slice.
Assertion is synchronized as well as release, and no flop has an asynchronous
reset, so the clock must run while its reset is applied.
A reset reaches the logic two or three edges after the pin falls, and the
registered outputs take their reset values one edge later.
Hold each reset low for at least four edges of its own clock.

.. list-table:: One domain reset alone
   :header-rows: 1

   * - Reset
     - Effect
     - First access allowed
   * - ``rst_n``
     - Frames in flight are lost.
       Queues, credits, counters and every ``clk``-side register return to
       their reset values, and after release each level sweeps every table in
       256 cycles.
       Until the sweep ends, ``ingress_ready`` is low, no ``modN_valid`` is
       driven, credit returns are ignored, and the ring answers busy to any
       access of a ``clk``-side register.
       The ring itself keeps running.
       At the end of the sweep each slice pulses ``modN_credit_init`` for one
       cycle, and every table must be programmed again.
     - Ingress takes a word in the first cycle in which ``ingress_ready`` is
       high, including a word held at the pins through the sweep.
       Credit returns count from cycle ``P`` + 17, where ``P`` is the cycle of
       the ``modN_credit_init`` pulse.
       Ring requests may be sent at any time and are answered busy until the
       sweep ends.
   * - ``ring_rst_n``
     - Each ring node drops the request that it holds and returns to idle.
       ``ring_out_valid`` is low and ``ring_in_valid`` is ignored while the
       reset is applied.
       The ``clk`` domain keeps its tables, registers and traffic.
       An access that the ``clk`` side had already taken completes there, and
       its answer is discarded.
     - Send the first request on or after the fourth ``ring_clk`` edge after
       ``ring_rst_n`` rises.
       A request sent earlier may meet a node still in reset, be ignored whole
       and never be answered.
       Read back any entry whose write was on the ring at the reset, because
       it may or may not have taken effect.

A read of ``SCRATCH`` tells the two apart, because a ``clk`` reset clears it
and a ring reset does not.

After power-up:

#. Hold ``test_mode`` and ``scan_en`` at 0.
#. Start both clocks with ``rst_n`` and ``ring_rst_n`` low, and keep both low
   for at least four edges of each clock.
#. Release ``ring_rst_n`` and then ``rst_n``.
   The two resets are independent, so either order works, and the testbenches
   release the ring first.
#. Wait for the end of the sweep, at least 256 ``clk`` cycles after ``rst_n``
   rises.
   ``ingress_ready`` then rises and every ``modN_credit_init`` pulses.
#. Let each modulator return its whole free buffer space from cycle ``P`` + 17
   on.
#. Over the ring, read ``STATUS`` of each node until it answers done, then
   program the classifier, shapers, flow tables, bonding groups and channels.
   Until the classifier holds entries, every frame misses and is dropped and
   counted.

In test mode the synchronizers are bypassed and a reset takes effect at the
first edge after its pin falls.

Register ring
-------------

The ring is a daisy chain of five nodes, one in the top and one in each
slice.
Words enter at ``ring_in`` on the top's west edge and come back to
``ring_out`` on the same edge.
Each slice has its ring input on its west edge and its output on its east
edge, so the ring crosses the channels between the slices from west to east.

.. list-table:: Ring order
   :header-rows: 1

   * - Position
     - Node
     - Instance
   * - 1
     - 0
     - ``u_regs`` of the top, on the way in
   * - 2
     - 1
     - ``u_slice0``
   * - 3
     - 2
     - ``u_slice1``
   * - 4
     - 3
     - ``u_slice2``
   * - 5
     - 4
     - ``u_slice3``
   * - 6
     - 0
     - ``u_regs`` of the top, on the way out, which restores the node field

Each node registers the words that it passes on and adds one ``ring_clk``
cycle.
A message is a header and a data word in consecutive cycles with
``ring_in_valid`` high.
The header names the command (read or write), the node (0 for the top, 1 to 4
for slices 0 to 3) and a 16-bit register address.
The addressed node takes the request and sends its response in the
request's place, with the status done, busy or error.
You must keep one request on the ring at a time and send the next one only
after the response has come back to ``ring_out``.
Retry an access that answers busy.

The header format and the protocol are specified in the Interface's section
Register ring, and every register in its section Register map.
Each node has the common registers (``IDENTITY``, ``STATUS``, ``SNAPSHOT``,
``SCRATCH``) at 0x0000.
Node 0 has ingress and parser counters at 0x0100, the classifier at 0x0200
and dispatch at 0x0300.
Nodes 1 to 4 have the shaper and admission at 0x0100, the queue manager at
0x0200, and the scheduler and header insertion at 0x0300.
Counters are read through ``SNAPSHOT``, and tables through data and command
registers with a busy bit.

Scan
----

Each level has five chains, four on ``clk`` (chains 0 to 3) and one on
``ring_clk`` (chain 4).
At the top, chain ``k`` runs from ``scan_in[k]`` through the top's own flops
and then through chain ``k`` of slices 0 to 3 in order, to ``scan_out[k]``.
A lockup latch (``DLLx1_ASAP7_75t_R``, on the chain's clock) stands ahead of
each slice, four on each chain and 20 in all, so that clock skew between the
last flop before it and the slice's first flop cannot break hold in shift.
A lockup latch adds no cycle to the chain.
Inside a slice, a lockup latch (``scan_lockup_leaf_*``) stands wherever a
chain steps between clock leaves whose arrival differs by more than 30 ps at
SS, 22 of them in release 1.2.

The flow stitches the chains by location after a first placement.
The ``clk`` flops are cut into four strips of equal count from west to east,
one a chain, so the four ``clk`` chains are within 2% of each other in length.
Once the clock tree is built, the flow threads each chain's own flops again
leaf by leaf (``flow/scan_order.tcl``), so that neighbours on a chain share
a clock leaf wherever they can; each chain keeps its length, its ports and,
at the top, its lockup latches, so the order inside a chain is that of the
tree, not of placement.
A synchronizer's second stage always follows its first stage.
The scan flops (``SDFHx1`` to ``x3``) give only an inverted output, so every
flop inverts and a chain of odd length inverts.
The flow writes each chain's clock, length, inversion, lockup latches and end
flops to ``4_cts_scan_chains.txt`` beside the clock tree stage's database of
each level (``scan_chains.txt`` beside the placed one keeps the placement's
order).
The chain lengths are listed under Measured figures.

To shift, set ``test_mode`` to 1 and keep it there for the whole test, set
``scan_en`` to 1 and run both clocks at 10 ns.
``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``ring_rst_n`` act directly.
``scan_en`` also drives the test enable of every clock gate, so every gated
clock runs in shift.
Set ``scan_en`` to 0 for a capture cycle.
The constraints time two modes only, functional and scan shift.
A capture at the shift clock therefore runs on paths that the functional mode
times at 1,111 ps, and its resets act through the direct paths that the shift
mode times.

``scan_out`` is low whenever ``scan_en`` is low.
The RTL gates every ``scan_out`` with ``scan_en`` at both levels, and the top
gates each slice's ``scan_in`` in the same way, so outside shift the wires
between the levels stay quiet.

SRAMs
-----

.. list-table:: SRAM macros
   :header-rows: 1

   * - Macro
     - Words x bits
     - Top
     - Each slice
     - Block
   * - ``fakeram_256x64``
     - 256 x 64
     - 4
     - 6
     - 28
   * - ``fakeram7_256x32``
     - 256 x 32
     -
     - 1
     - 4
   * - ``fakeram7_256x34``
     - 256 x 34
     -
     - 1
     - 4

The kit gives each macro a typical Liberty view only, which the slow and the
fast corner both load.
The constraints derate the macros by 10% in place of a corner view, setup
included.
These figures depend on the macros and are therefore estimates:

* setup and hold slack of every path that starts or ends at a macro, at each
  level, across both levels and in the Liberty views that are handed over
* hold at the macro inputs at FF, where the macros' 50 ps hold time comes
  from the typical view
* power, in which each macro counts 3 mW (2.55 mW from its Liberty at
  900 MHz and 0.45 mW added), 24 mW in a slice, 12 mW in the top and 108 mW
  in the block
* the IR drop of both levels, which follows from that power

Cell list
---------

The yield-approved cell list is built by ``flow/cell_list.py`` from the
installed kit at every build.
It writes ``cells/withdrawn.txt`` in the build folder, one cell a line with its
reasons.

.. list-table:: Withdrawn cells
   :header-rows: 1

   * - Reason
     - Found in
     - Cells on the installed kit
   * - One-third drive
     - Cell names holding ``xp33`` in the SS Liberty
     - 90
   * - Four or more transistors in series between a supply and the output
     - The CDL netlists of the RVT, LVT and SLVT libraries
     - 45
   * - SLVT flop, latch or clock gate
     - Liberty groups ``ff``, ``latch`` and ``clock_gating_integrated_cell``
       of the SLVT cells
     - 33
   * - In all
     -
     - 168 of 627

A series stack is traced over transistors of one type through nodes that join
only such channels and are neither ports nor gates.
The list is written again whenever the script, the kit's netlists or its
Liberty change.

The list binds every step that chooses cells.
Synthesis reads it as a barred list.
The placement, clock tree and routing stages set every listed cell as
don't-use before any repair, so it binds the cells that clock tree
synthesis, slew repair, setup repair and hold fixing add.
The clock tree is built from an explicit list of LVT buffers, none of them
withdrawn.
The port buffers (``BUFx2_ASAP7_75t_R``), the SRAM clock buffers and the
lockup latches (``DLLx1_ASAP7_75t_R``) that the flow's scripts insert are not
on the list either.
``flow/check_cells.py`` checks the netlist after synthesis, placement and
routing of each level, and fails on any withdrawn cell or an SLVT share above
32%.
``make cells`` writes the same list for the chip's other blocks.

Open items
----------

``signoff/pending`` is empty: no sign-off item is open at either level.
The thinnest margin is the slice's hold, +4.7 ps at FF in scan shift on
``rst_n`` into the reset synchronizer, under the +5.0 ps that release 1.2
aims at (``runs/release_1_2.rst``); it binds only while ``test_mode`` is 1.
Release 1.1 is commit ``85abac1``, release 1.0.1 ``7adf99e`` and release 1.0
``a2e7516``.

Hand-off views
--------------

``make handoff`` writes the views of each level from its routed database into
``build/handoff/dpe_slice/`` and ``build/handoff/dpe_top/`` (under the folder
that ``BUILD`` names, where it is set).
It reads every view back, and lists each file with its level, view, corner,
mode, size and commit in ``build/handoff/manifest.csv``.
The routed GDS of each level stays beside its database, the top's with the
four slices merged in (``make gds``).

.. list-table:: Views of each level
   :header-rows: 1

   * - View
     - Files
     - Contents
   * - LEF
     - one
     - Outline, signal and supply pins, and obstructions by layer
   * - Liberty
     - SS, TT and FF
     - Timing from the routed layout and its extracted wires with the built
       clock tree, each corner written in a session of its own, without the
       constraints' driving cells and with ``scan_en`` free, so that the scan
       arcs stay in
   * - Netlist
     - two
     - One for simulation and timing without taps and fill, and one for LVS
       with supply pins, taps and fill
   * - SPEF
     - SS, TT and FF
     - The routed wires, each corner from the kit's single set of extraction
       rules, so every corner carries the same values
   * - SDC
     - ``func`` and ``shift`` at each corner
     - The constraints of each mode, with every port delay written against
       that corner's register nearest the mean clock arrival

Measured figures
----------------

Every figure is from run ``route_24`` unless its row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
     - Source
   * - Static IR drop, worst rail (budget 0.75% and 2.25%, 3% in all)
     - 0.29%
     - 2.06%, with each slice counted at its own power
     - sign-off ``ir``
   * - Power on the workload run, estimate
     - 34.6 mW (slice bench)
     - 153.98 mW for the whole block, each slice counted at its own
       power (top bench)
     - sign-off ``power``
   * - Setup slack, worst over both modes and SS, TT and FF
     - +25.7 ps, from the flow table's ``header_bytes`` into a header
       insertion queue entry
     - +14.4 ps, inside the classifier (``first_key`` to
       ``second_overflow_flow``)
     - sign-off ``slack``
   * - Hold slack, worst over both modes and corners
     - +4.7 ps at FF in ``shift``, ``rst_n`` into the reset synchronizer
     - +7.5 ps at FF, from the frame FIFO into the classifier
     - sign-off ``slack``
   * - Slack across both levels, flat, worst over both modes
     - Setup +1.8 ps at SS and hold +5.5 ps at FF, both levels together
     -
     - own check ``flat-timing``
   * - ``clk`` insertion delay, mean over the registers, SS, TT and FF
     - 289.8, 212.7 and 170.1 ps alone; 508.4 to 536.0, 376.5 to 395.7 and
       302.8 to 316.8 ps inside the top
     - 531.7, 393.7 and 315.6 ps
     - own check ``clock-arrival``
   * - ``clk`` skew at the port registers, SS, TT and FF
     - 38.5, 31.4 and 27.6 ps (181 registers)
     - 8.3, 8.4 and 10.1 ps (79 registers)
     - own check ``clock-arrival``
   * - Slice registers against the top's mean arrival (at most 30 ps)
     - -23.3 to +4.3 ps at SS, -17.2 to +2.0 ps at TT, -12.8 to +1.3 ps at FF
     -
     - own check ``clock-arrival``
   * - Scan chains 0 to 3 (``clk``), flops
     - 2,948, 2,951, 2,948 and 2,949, chains 1 and 3 inverting, 22 lockup
       latches between clock leaves among them
     - 13,650, 13,660, 13,648 and 13,652, slices included, four lockup
       latches each ahead of the slices
     - own check ``scan-shift``
   * - Scan chain 4 (``ring_clk``), flops
     - 107, inverting
     - 569, slices included, inverting, four lockup latches
     - own check ``scan-shift``
   * - Cells, placed and final
     - 43,305 and 45,494
     - 26,895 and 30,704
     - flow's cell check
   * - Withdrawn cells in the final netlist
     - 0
     - 0
     - own check ``final-cells``
   * - SLVT share of instances (at most 32%)
     - 1.1%
     - 4.8%
     - own check ``final-cells``
