Choice of BONDING_GROUPS
========================

``BONDING_GROUPS`` is set to the allowed value that places the whole design
(four slices and the top's own cells, standard cells without taps, fill or
decap) nearest the requirements' estimate of about 111,000 cells.
Both levels were synthesized and placed at 8 groups (run ``place_5``) and at
4 groups (run ``route_3``, counted at its placement stage).
The egress unit alone was also synthesized at 4, 8 and 16 groups, which gave
21,587, 25,526 and 33,373 cells, so each group adds about 1,000 cells there.

.. list-table:: Cells per level
   :header-rows: 1

   * - Groups
     - Slice, synthesis
     - Slice, placed
     - Top, synthesis
     - Top, placed
     - Design, placed
   * - 8 (``place_5``)
     - 44,389
     - 48,003
     - 23,150
     - 26,798
     - 218,810
   * - 4 (``route_3``)
     - 39,538
     - 42,499
     - 23,074
     - 26,590
     - 196,586

The design is placed at 4 groups, the lowest value allowed, and its planned
size is now about 197,000 placed cells.
The requirements give about 111,000 cells as an estimate made before synthesis.
The design measures 196,586 placed cells in run ``route_3`` and 197,528 in run
``route_10``, and every allowed value lands far above the estimate, so the
difference comes from the design itself and not from the parameter.
The design is neither padded nor cut toward the estimate.
Most of the difference is in the slice, which synthesizes at 39,827 cells in
run ``route_10`` against an estimate of 24,000.
The scheduler keeps each flow's head frame length and bonding group in
registers (256 x 15 bits with their read multiplexers, about 6,000 cells),
because the queue manager announces heads as events and the decision must
know a frame's length before it commits credit.
The receive FIFO (16 words) and the front end's flow-to-group map add 1,800
more register bits.
The top's own logic is about 23,100 cells against an estimate of 15,000, and 2,880
register bits of it are the 40-entry overflow table that the classifier
capacity trial requires.

The clock tree, hold buffers and port buffers add about 5,500 cells to each
slice and 9,300 to the top after placement (run ``route_3``: 48,047 and
35,910 cells at the final stage).

Cells per unit
--------------

The tables below count the cells of the synthesized netlists of run
``route_10`` (commit ``326e6dc``, 4 groups) by the RTL unit that holds them.
You can repeat the count with::

   python3 flow/unit_cells.py --expect 39835 build/route/r10/dpe_slice/synth/dpe_slice.v
   python3 flow/unit_cells.py --expect 23252 build/route/r10/dpe_top/synth/dpe_top.v

A unit is the instance path down to two levels below the level's module
(``u_egress.u_scheduler``), with generate indices folded (``g_stage[*]``).
Registers are the flip-flops and latches, and the clock gates are counted apart.
Registers, clock gates and SRAM macros keep their RTL names in the netlist, so
their counts are exact.
The logic cells carry generated names (``_51988_``), and each one is counted
with the nearest registers, clock gates or macros that it feeds, or failing
that with the nearest named cells that feed it.
Cells that join only ports and slice pins are the level's own logic (the
slice's scan-out gates).
A trial with the opposite order, drivers first, moved at most 1,750 cells
between units (out of the scheduler) and 802 at the top, so the logic counts
of single units are approximate.
Each total is the netlist's own cell count, as the synthesis report gives it,
and includes the 8 SRAM macros of the slice and the 4 macros and 4 slice blocks
of the top.
The script fails when a cell lies outside every unit or when the units do not
add up to the netlist's count.

.. list-table:: Cells per unit of the slice (route_10, synthesis)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Registers
     - Clock gates
     - SRAM macros
   * - ``u_egress.u_credit``
     - 1,880
     - 4.7%
     - 431
     - 34
     - 0
   * - ``u_egress.u_flow_table``
     - 779
     - 2.0%
     - 287
     - 2
     - 1
   * - ``u_egress.u_header_insert``
     - 1,266
     - 3.2%
     - 413
     - 4
     - 0
   * - ``u_egress.u_regs``
     - 1,798
     - 4.5%
     - 414
     - 1
     - 0
   * - ``u_egress.u_scheduler``
     - 16,500
     - 41.4%
     - 4,782
     - 262
     - 0
   * - ``u_front.u_admit``
     - 1,084
     - 2.7%
     - 131
     - 0
     - 0
   * - ``u_front.u_receive``
     - 2,562
     - 6.4%
     - 1,352
     - 22
     - 0
   * - ``u_front.u_regs``
     - 2,717
     - 6.8%
     - 973
     - 37
     - 0
   * - ``u_front.u_shaper``
     - 2,345
     - 5.9%
     - 671
     - 0
     - 1
   * - ``u_queue.u_alloc``
     - 1,880
     - 4.7%
     - 395
     - 0
     - 0
   * - ``u_queue.u_banks``
     - 352
     - 0.9%
     - 4
     - 0
     - 4
   * - ``u_queue.u_lists``
     - 1,777
     - 4.5%
     - 381
     - 0
     - 2
   * - ``u_queue.u_read``
     - 1,951
     - 4.9%
     - 622
     - 0
     - 0
   * - ``u_queue.u_regs``
     - 1,028
     - 2.6%
     - 248
     - 0
     - 0
   * - ``u_queue.u_write``
     - 1,062
     - 2.7%
     - 429
     - 0
     - 0
   * - ``u_regs.u_node``
     - 430
     - 1.1%
     - 105
     - 0
     - 0
   * - ``u_regs.u_regs``
     - 413
     - 1.0%
     - 125
     - 0
     - 0
   * - ``u_reset_sync``
     - 3
     - 0.0%
     - 2
     - 0
     - 0
   * - ``u_ring_reset_sync``
     - 3
     - 0.0%
     - 2
     - 0
     - 0
   * - ``dpe_slice`` own logic
     - 5
     - 0.0%
     - 0
     - 0
     - 0
   * - Total
     - 39,835
     - 100.0%
     - 11,767
     - 362
     - 8

.. list-table:: Cells per unit of the top (route_10, synthesis)
   :header-rows: 1

   * - Unit
     - Cells
     - Share
     - Registers
     - Clock gates
     - SRAM macros
     - Blocks
   * - ``u_frame_path.g_stage[*].u_stage``
     - 2,001
     - 8.6%
     - 1,060
     - 12
     - 0
     - 0
   * - ``u_frame_path.u_classifier``
     - 13,405
     - 57.7%
     - 3,613
     - 48
     - 4
     - 0
   * - ``u_frame_path.u_dispatch``
     - 3,908
     - 16.8%
     - 992
     - 27
     - 0
     - 0
   * - ``u_frame_path.u_frame_fifo``
     - 1,452
     - 6.2%
     - 1,020
     - 11
     - 0
     - 0
   * - ``u_frame_path.u_ingress``
     - 91
     - 0.4%
     - 82
     - 0
     - 0
     - 0
   * - ``u_frame_path.u_parser``
     - 1,468
     - 6.3%
     - 532
     - 12
     - 0
     - 0
   * - ``u_regs``
     - 71
     - 0.3%
     - 34
     - 0
     - 0
     - 0
   * - ``u_regs.u_node``
     - 420
     - 1.8%
     - 105
     - 0
     - 0
     - 0
   * - ``u_regs.u_regs``
     - 426
     - 1.8%
     - 125
     - 0
     - 0
     - 0
   * - ``u_reset_sync``
     - 3
     - 0.0%
     - 2
     - 0
     - 0
     - 0
   * - ``u_ring_reset_sync``
     - 3
     - 0.0%
     - 2
     - 0
     - 0
     - 0
   * - ``u_slice0``
     - 1
     - 0.0%
     - 0
     - 0
     - 0
     - 1
   * - ``u_slice1``
     - 1
     - 0.0%
     - 0
     - 0
     - 0
     - 1
   * - ``u_slice2``
     - 1
     - 0.0%
     - 0
     - 0
     - 0
     - 1
   * - ``u_slice3``
     - 1
     - 0.0%
     - 0
     - 0
     - 0
     - 1
   * - Total
     - 23,252
     - 100.0%
     - 7,567
     - 110
     - 4
     - 4

The scheduler alone holds 41% of the slice (16,500 cells and 4,782 of its
11,767 registers), in line with the per-flow head registers described above.
The front end takes about 8,700 cells, of which 2,717 are its register block
with the flow-to-group map, and the queue manager about 8,050.
At the top, the classifier holds 58% of the cells (13,405) and 3,613 registers,
which include the overflow table, and the dispatch bus with its stages takes
about 5,900.

The totals below count standard cells without taps, fill or decap, as the cell
check does, so they are 8 lower than the tables' totals at each level.
The placed figures come from the placement stage of the same run.

.. list-table:: Standard cells of run route_10
   :header-rows: 1

   * - Level
     - Synthesis
     - Placement
     - Added by placement
   * - Slice
     - 39,827
     - 42,616
     - 2,789
   * - Top
     - 23,244
     - 27,064
     - 3,820
   * - Design (four slices and the top)
     - 182,552
     - 197,528
     - 14,976

The placed netlists were not split by unit, because the cells that placement
adds carry generated names of their own.
