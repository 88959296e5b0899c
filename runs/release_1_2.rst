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
The flow extracts once with the typical rules and times both corners on
that, while sign-off extracts each corner with its own.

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
stage, and the slice's further 10 ps on global routes, where the estimate
read a few picoseconds below the routed layout.

SRAM inputs in the slice
~~~~~~~~~~~~~~~~~~~~~~~~

Timed on ``route_21``'s final slice with its flow parasitics (a probe script,
not committed):

* The SRAM views ask 50 ps of hold and 50 ps (``fakeram7``) or 55 ps
  (``fakeram_256x64``) of setup on every input, at every corner, since the
  macros have one view; a register's clock-to-output at FF is about half of
  that hold.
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
