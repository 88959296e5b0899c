Surviving mutants
=================

The sign-off command's mutant check draws 30 mutants over every module and 20
more in control logic, and must catch 26 and 14 of them.
The top's draw keeps the four slices whole, so its mutants lie in the top's
own units.
Up to release 1.0 only the sign-off's own draw was judged.
Two more draws at each level (``--seed 11`` and ``--seed 12``, each with its
own ``--out``) were then run on the release 1.0 benches, and three of the four
fell below the bar.
Each survivor was answered by a check written from the interface
specification and the register map, or is listed below with the reason that
no short run reaches it.
The draw and the mutant settings are unchanged, and the design changed only by
the fix of release 1.1.

Scores
------

.. list-table::
   :header-rows: 1

   * - Level and draw
     - All, release 1.0
     - Control, release 1.0
     - All, now
     - Control, now
   * - Slice, sign-off draw
     - 26 of 30
     - 19 of 20
     - 26 of 30 (1 equivalent)
     - 19 of 20
   * - Slice, seed 11
     - 26 of 30
     - 16 of 20
     - 29 of 30
     - 17 of 20
   * - Slice, seed 12
     - 25 of 30 (fails)
     - 18 of 20
     - 28 of 30
     - 19 of 20
   * - Top, sign-off draw
     - 26 of 30
     - 17 of 20
     - 27 of 30
     - 17 of 20
   * - Top, seed 11
     - 23 of 30 (fails)
     - 16 of 20
     - 27 of 30 (1 set aside)
     - 18 of 20
   * - Top, seed 12
     - 25 of 30 (fails)
     - 11 of 20 (fails)
     - 30 of 30 (1 equivalent, 1 set aside)
     - 18 of 20

The release 1.0 figures come from ``route_15`` and from the probe runs of the
same benches.
The top's sign-off draw comes from ``route_18``, the release 1.0.1 run, and
runs ``route_20`` and ``route_21`` gave the same; the slice's comes from run
``route_21`` at commit ``85abac1``, and the CI check of the same commit gave
the same.
The slice's probes now come from commit ``d7d8cd5``, whose listed runs are
those of the release, and the top's from commit ``a3023d6``, which adds the
faults on the sixth word to ``classify``, each run as ``signoff run
signoff/dpe_LEVEL.toml --only mutants --seed N --out DIR``.

Release 1.1 changes the slice's RTL, so the sign-off draw of the slice is a
new one.
It keeps the survivors 0, 19, 22, 23 and 101 of release 1.0.1 and adds
survivor 6 in the reader's new count, where the draw of release 1.0.1 had a
mutant that a run caught, so the slice read 25 of 30 at commit ``a92d194``
(run ``route_20``), one short of the bar.
Three tries did not close the gap: ``length_pairs`` and the longer
``lengths``, which step through the reader's frame boundaries, a sweep of a
second flow's frame in ``back_to_back`` aimed at survivor 0, and a
comparison of port traces over all twelve runs for survivors 6 and 101,
which showed only the latency of the first frame after an idle port move.
A fourth answered survivor 22: the interface specification (Clocks) now
states that the ring works with ``clk`` at any frequency up to 900 MHz, also
below ``ring_clk``, and ``ring_reset`` ends with accesses cut by a ring reset
at a slow ``clk`` (the row of survivor 22 below).
Since commit ``85abac1`` the slice's sign-off draw catches 26 of 30 and 19 of
20, at the bar, with the survivors 0, 6, 19, 23 and 101 and mutant 29 proved
equivalent.

The slice's probes were run again at commit ``3eefd6d``, with the reader's
eight-entry cell buffer, ``length_pairs`` in the listed runs and the longer
``lengths``, with ``-j 3``.
Seed 11 caught 29 of 30 and 17 of 20 (one set aside and one equivalent in
control) in 611 s, and seed 12 caught 28 of 30 and 19 of 20 (two set aside
in control) in 729 s.
The survivors are the ones listed below for these seeds (11: 5, 92, 94 and
100; 12: 1, 6 and 93), so the new runs caught no survivor of before.
Both probes were run once more at commit ``85abac1``, on the bench with
``back_to_back``'s second-flow sweep and ``ring_reset``'s accesses at a slow
``clk``, with ``-j 3``, side by side while run ``route_21`` ran.
They gave the same scores and the same survivors: seed 11 in 698 s and
seed 12 in 741 s.

How the checks were seen to fail
--------------------------------

Each mutant that a new check answers was written by hand into a copy of the
RTL outside the repository, selected by a plusarg so that one build runs the
design and every mutant, and the run was seen to fail on it and to pass on
the design.
Where a survivor is said to change nothing at the pins, the copy printed a
trace of every output pin in each cycle for the design and for the mutant,
and the traces were compared.
The three frame FIFO mutants of seeds 11 and 12 were written the same way and
run in the four-state simulator, with the FIFO's pointers and the dispatch
bus printed to find the cycle where each one shows.
The sign-off's mutant check of both seeds was then run again on the new
bench, and each of the three failed there with the same messages.
The testbench guide lists each new check with the failure it gave.

Slice
-----

``back_to_back`` now ends with a held spread of flows.
Groups 1 to 3 keep empty channel sets while one frame is queued on each of 14
flows (40, 35, 130, 138, 141, 150, 157, 160, 223 and 226 in group 1, 37 and
235 in group 2, 240 and 222 in group 3).
The groups then get their channels together, and each must send its flows
once, in increasing flow number from the flow whose frame came first, wrapping
at 255.
The interface specification (Modulator) now states that order, which the
plan's scheduler chapter gave before.
The flow numbers were chosen to reach the probe draws' survivors in the flow
search and the head entries, with waiting flows on both sides of each, so a
later draw may land on entries that these flows leave out.

.. list-table:: Slice survivors
   :header-rows: 1
   :widths: 12 28 60

   * - Draw and number
     - Place and change
     - Now
   * - Sign-off 0
     - ``dpe_scheduler.sv`` line 466, ``head_hit[0]`` stuck at 1 in
       ``stale_next``
     - Survives, and no run at the pins is expected to reach it. The term
       can hold only while the search result names the visited flow and
       another flow of the group waits. A head of another flow clears that
       result in its own cycle through the first term, and a head that comes
       while the search runs keeps the result from being stored, so the
       second term is a backstop for the first. ``back_to_back`` now ends
       with a sweep of a second flow's frame over 41 offsets after a lone
       flow's two frames, in both flow orders, in which the second head arrived
       while the search ran five times. It passed on the mutant, and a probe
       in the copy found the term true in no cycle. With the first term also
       removed for group 0, the term held once and the sweep failed with
       ``flow 100's frame 0 cycles after flow 20's: sent flows 20 20,
       expected 20 20 100``. The sign-off's mutant check with the sweep in
       place gave ``25 of 30 caught (1 others proved equivalent)``, 83.333%
       against 85, with survivors 0, 6, 19, 22 and 23 as before.
   * - Sign-off 19
     - ``dpe_queue_banks.sv`` line 28, ``stage_valid[2]`` inverted in
       ``stage_written``
     - Survives. Bank 2's staged word is written again in every cycle
       without a read of bank 2, until the next word for the bank replaces
       it. A read of bank 2 met a staged word 1,843 times in ``workload``
       and 1,150 in ``ring_reset``, and both traces were the same, because
       the word rewritten is the newest one for its address.
   * - Sign-off 22
     - ``dpe_sync.sv`` line 16 in the ring node, the synchronized
       ``active`` stuck at 0
     - Caught by ``ring_reset`` since commit ``85abac1``. It matters only
       when an access of the ``clk`` side outlives a ring reset, which at
       900 MHz no unit's access does, since each answers within two ``clk``
       cycles while a new request needs several ring cycles after the
       reset. The interface specification now states that the ring also
       works with ``clk`` below ``ring_clk``, and ``ring_reset`` ends with
       ``clk`` at 41.1 ns and 16 ``SCRATCH`` writes cut by a ring reset
       0 to 15 ring cycles after they were sent. With ``active`` held at 0
       in a copy of the RTL, the next request took the cut write's answer
       (``IDENTITY read after the ring reset at step 8 gave 51000008``).
   * - Sign-off 23
     - ``sram_256x32.sv`` line 12, link memory ``wdata[31]`` stuck at 1
     - Survives. Both kinds of link word leave bit 31 at 0 and no read uses
       it (the walk reads bits 20 to 0, the successor bits 30 to 0), so the
       top bit tells nothing apart. The traces of ``workload`` and
       ``lengths`` were the same.
   * - Sign-off 6 (release 1.1)
     - ``dpe_queue_read.sv`` line 268, bit 2 of ``last_cells`` inverted at
       the adder's input
     - Survives. The count of frames whose last cell is queued then shows 4
       more in every other cycle, so the reader's start rule holds in those
       cycles, and a frame may start with one cell queued instead of three.
       The walk finds a cell every two cycles with free slots while the
       reader takes four cycles for each, so no run found the cell buffer
       empty inside a frame. A copy with the change, built with a trace of
       the modulator port in every cycle, passed all twelve runs. Its traces
       differ from the design's from the first frame after an idle port,
       which starts up to three cycles earlier, and later in the order that
       the scheduler's decisions take from that timing. The specification
       gives no latency from a dequeue or a credit return to the port.
   * - Sign-off 101
     - ``dpe_queue_read.sv`` line 139, ``walk_data_valid`` stuck at 0 in
       ``info_now``
     - Survives. A frame's first link word is used a cycle late, which
       delays the first word after a credit return by one to three cycles
       and changes no rate. The specification gives no latency from a credit
       return to the port. With the eight-entry cell buffer a copy passed
       all twelve runs of release 1.1, and its port traces differ from the
       design's from the first frame after an idle port, which starts a
       cycle later.
   * - Seed 11 5 and 92
     - ``dpe_receive.sv`` line 200, ``output_free`` stuck at 1, and
       ``!enq_valid`` inverted in it
     - Survive. A word from the front never waits for the queue, because
       the front admits a frame only when its cells are free. The coverage
       check lists the receive buffer's hold (lines 210 and 211) as never
       reached.
   * - Seed 11 10, 14, 20 and 111
     - The flow search and flows 35 and 157's head entries
     - Caught by ``back_to_back`` (visit order, frame length, or a frame not
       sent)
   * - Seed 11 94
     - ``dpe_queue_lists.sv`` line 584, ``!enq_append`` inverted in
       ``hit_pending``
     - Survives. A dequeue hit held for a miss result is dropped or
       announced twice only when an enqueue falls in the next slot, and a
       directed case needs the queue manager's slot phase, which the pins do
       not show. Every run passed with it, and the trace of ``workload`` was
       the same.
   * - Seed 11 100
     - ``dpe_shaper.sv`` line 160, the shaper's ``init_done`` high from
       reset
     - Survives. The slice is ready only when the queue manager's sweep
       ends, one cycle after the shaper's. The traces of ``clk_reset`` and
       ``registers`` were the same.
   * - Seed 12 1, 6 and 93
     - A head entry rewritten with the values it holds, the group of a
       released frame taken from the cell queue, and the head flow output
       loaded while no head is announced
     - Survive. Each selects or rewrites values that are already equal, and
       the trace of ``workload`` (and of ``group_change`` for 6) was the
       same.
   * - Seed 12 14, 18, 23 and 111
     - The head entries of flows 37 and 235, and the flow search's wrapping
       and upper finders
     - Caught by ``back_to_back``

Top
---

The top's runs were shortened and given new checks, each written from the
interface specification and the register map:

* ``map`` ends with a scan shift through every chain, in which each
  ``scan_out`` must repeat its ``scan_in`` within the chain lengths that the
  interface specification now bounds (16,384 flops on ``clk``, 2,048 on
  ``ring_clk``).
* ``tables`` opens flow 0x96 of port 0 and 0x69 of port 1, so that an
  overflow hit's flow shows at a modulator port, clears every odd overflow
  entry, reads every entry's ``KEY_LOW`` and reads node 0's counters before
  the short reset clears them.
* Every counter check sends two frames after the snapshot, and each counter
  must still read its snapshot.
* ``workload`` fails while ``ingress_ready`` is low with frames waiting.
* ``resets`` keeps a key in every way across the ``clk`` reset, holds words
  outside a frame on the pins during the sweep (none may be taken), and
  writes node 0 while ``ring_rst_n`` is held in test mode (nothing may
  change).
* Each run stops at about one and a half times its length, so that a hung
  mutant no longer runs to the 400,000-cycle watchdog.
* ``classify`` ends with 11 rounds of three frames: one of 40 bytes sent
  with a sixth word and one of 56 bytes that ends on its sixth word, both to
  a flow that drops, then six idle cycles and a frame of 32 bytes to an open
  flow.
  The interface specification (Ingress) leaves open whether a fault on the
  sixth word drops the frame whole or finds it leaving, so the bench takes
  either, but every such frame that was dispatched must count in
  ``CUT_FRAMES``.
  A round writes 15 words into the frame FIFO, so the start entry moves by
  four and the rounds start the faulty frames in every one of its 11
  entries.
  In the idle cycles the FIFO is empty, and the entry at its head holds the
  first frame's start word, which must not be read again.

The register map now says that a lookup and an overflow write command that
meet are in free order, since the ring does not show the ``clk`` cycle of a
command.

.. list-table:: Top survivors
   :header-rows: 1
   :widths: 12 28 60

   * - Draw and number
     - Place and change
     - Now
   * - Sign-off 10
     - ``dpe_sync.sv`` line 16, node 0's synchronized ``active`` stuck at 0
     - Survives. Every top unit answers in the cycle after ``csr_valid``, so
       at 900 MHz the ``clk`` side is active for at most four cycles
       (4.4 ns), and only a ring reset, which takes at least three ring
       cycles (30 ns), lets a new request meet an active access. The
       slice's ``ring_reset`` reaches the same ring node code with ``clk``
       below ``ring_clk``, but the top's ``resets`` run keeps ``clk`` at
       900 MHz, so node 0 is not run that way.
   * - Sign-off 12
     - ``dpe_top.sv`` line 199, slice 1's ``scan_in`` bit 3 stuck at 1
     - Caught by the scan shift at the end of ``map`` (``scan chain 3:
       scan_out follows no window of scan_in after 16448 samples``)
   * - Sign-off 23 and 29
     - ``dpe_clock_gate.sv`` line 10, the clock inverted at the gates of
       overflow entry 36 and of ``MISSES``'s snapshot copy
     - Survive. Each register loads the same data half a cycle early. Only a
       lookup compared in that same cycle could tell for entry 36, and that
       order is now free in the register map; the ``MISSES`` copy is read over
       the ring many cycles later.
   * - Sign-off 27
     - ``dpe_classifier.sv`` line 390, one entry's key read-back condition
       stuck at 0
     - Caught by ``tables`` once every entry's ``KEY_LOW`` is read again
       (it survived the shortened run that read even entries only)
   * - Sign-off 90
     - ``dpe_dispatch_stage.sv`` line 49, ``write[1]`` stuck at 0 in
       ``word + 2'd1`` of stage 2
     - Survives. The pointer takes 0, 1, 2 and 0, and only the value 3,
       which no state reaches, gives another result.
   * - Sign-off 92
     - ``dpe_parser.sv`` line 163, ``hold_abort`` set where the held word is
       written
     - Survives. ``hold_abort`` is read only with ``hold_start``, which the
       same branch clears.
   * - Sign-off 107
     - ``dpe_node_regs.sv`` line 69, ``start`` inverted as the load
       condition of ``csr_wdata``
     - Survives. The ring side's data is stable a ring cycle before the
       request, so ``csr_wdata`` holds the same word at every use.
   * - Seed 11 0, 16, 17, 22 and 23
     - The overflow match and its flow in ``dpe_classifier.sv`` line 175,
       and bit 5 of a stage's flow in ``dpe_dispatch_stage.sv`` line 87
     - Caught by ``tables`` (open flows and counters before the reset),
       except 16 (bit 7 of the match flow), which survives and was not
       worked through further
   * - Seed 11 14
     - ``dpe_frame_path.sv`` line 94, ``&slice_up`` stuck at 1
     - Survives. ``ingress_ready`` may rise a cycle early after the sweep,
       and the interface gives no cycle between ``modN_credit_init`` and
       ``ingress_ready``.
   * - Seed 11 26
     - ``dpe_parser.sv`` line 90, ``mode == WAIT_END`` in ``cut_by_start``
     - Survives. It shows only for a frame that sends its stated words with
       no ``ingress_end`` and is followed by a start, which the bench's
       source never sends.
   * - Seed 11 93 (control)
     - ``dpe_frame_fifo.sv`` line 175, ``head_valid`` inverted where entry
       10's term is added
     - Caught by ``classify`` (faults on the sixth word). With the head on
       entry 10 the inverted zero makes ``head_valid`` 1, the same as 104 of
       seed 12: when the FIFO drains there, dispatch sends the old start
       word again and takes the next frame's body as its own (``flow 0
       serial 44 length 32: byte 23 is 2f, expected 2c (payload)`` on port
       0, then ``CONFORMING_0 reads 18, expected 19``).
   * - Seed 11 100 (control)
     - ``dpe_parser.sv`` line 103, ``hold_last | word_valid`` stuck at 1
     - Survives. The held word is written early only in a gap inside a frame
       with a fault, and the ingress chapter's drop rule assumes no gaps.
   * - Seed 11 103 (control)
     - ``dpe_ring_node.sv`` line 84, ``state == IDLE`` stuck at 1 in
       ``take``
     - Survives. It needs a second request on the ring while node 0 holds
       one, which the interface forbids.
   * - Seed 11 109 (control)
     - ``dpe_ingress.sv`` line 54, ``ready_before`` stuck at 1
     - Caught by ``resets`` (``STRAY_WORDS ... reads 198, expected 0``)
   * - Seed 12 3 and 102
     - ``dpe_ingress.sv`` lines 54 and 55, ``ready_last``
     - Caught by ``resets`` (words held on the pins during the sweep)
   * - Seed 12 5
     - ``dpe_frame_fifo.sv`` line 96, bit 3 of ``head & {DEPTH{pop}}``
       stuck at 0 in ``abort_taken``
     - Caught by ``classify`` (faults on the sixth word). An abort that meets
       the read of a start word in entry 3 is applied to the entry that is
       leaving and not reported as cut, so the frame is dispatched without
       being counted (``CUT_FRAMES reads 23, expected 25``).
   * - Seed 12 8
     - ``dpe_event_counter.sv`` line 45, the enable of ``WORDS``'s snapshot
       copy stuck at 1
     - Caught by the counter checks (``WORDS reads 7564, expected 7551``)
   * - Seed 12 20, 92, 95 and 98
     - Overflow entries' keys, valid bit and compare
     - Caught by ``tables`` (counters before the reset, odd entries cleared)
   * - Seed 12 25
     - ``dpe_dispatch.sv`` line 68, bit 0 of slice 3's credit in
       ``can_send``
     - Caught by ``workload`` at the release commit. It survived the run at
       commit ``aa848bb``, before ``workload`` checked ``ingress_ready``
       against waiting frames.
   * - Seed 12 93 (control)
     - ``dpe_classifier.sv`` line 120, ``sweeping`` stuck at 0 in way 1's
       enable
     - Caught by ``resets`` (a key in every way across the reset)
   * - Seed 12 97 (control)
     - ``dpe_reset_sync.sv`` line 21, the ring reset's test mode bypass
     - Caught by ``resets`` (a write during the ring reset in test mode)
   * - Seed 12 101 (control)
     - ``dpe_node_regs.sv`` line 61, ``request_last`` inverted
     - Survives. Every access starts one ``clk`` cycle later with the same
       answer.
   * - Seed 12 104 (control)
     - ``dpe_frame_fifo.sv`` line 175, entry 10's valid bit stuck at 1 in
       ``head_valid``
     - Caught by ``classify`` (faults on the sixth word), with the same
       messages as 93 of seed 11.
   * - Seed 12 106 and 107 (control)
     - ``dpe_ring_node.sv`` line 183, ``drop_data`` set by the ring reset
     - Survives. Only a message that reaches node 0 in the first ring cycle
       after its reset is lost, and the top's ring reset run accepts that
       first access lost or served.

A mutant that the check sets aside is redrawn, which can move the numbers
after it, so the ring node's ``drop_data`` of seed 12 is 107 in the release
1.0 draw and 106 now.
The numbers can also move between two runs of one draw, and in the runs on
the new bench ``cut_by_start`` of seed 11 is 27, while ``request_last`` of
seed 12 was 100 in one run and 101 in the other.

Bench time
----------

The sign-off's bench check counts the time of all runs of a level and notes
a total over 40 s, which slows the gate-level and mutant checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Cycles, release 1.0
     - Seconds, release 1.0
     - Cycles now
     - Seconds now
   * - Slice
     - 318,893
     - 31.3 (``route_15``)
     - 328,155
     - 34.4 (``route_18``)
   * - Top
     - 155,132
     - 66 (``route_15``)
     - 118,380
     - 57.8 (``route_18``, 118,245 cycles)

The top's runs are mostly ring accesses of about 160 ``clk`` cycles each, and
the four slices simulate at about 2,000 ``clk`` cycles a second on this
machine, so 40 s allows about 80,000 cycles.
A quarter of the cycles went, and cutting more would mean reading back fewer
table entries and counters, which sign-off mutant 27 showed to cost a kill.
The top's bench stays over 40 s, and this stands open in the README.

The faults on the sixth word add 135 cycles to ``classify`` (22,100 against
21,965), fewer than they take, because the three cut frames before them now
wait six idle cycles each instead of draining the modulators.
The sign-off's bench check was not run on the new bench.
Its five runs and those of the release bench, both built by
``tb/run_bench.sh``, were timed side by side in pairs on the loaded machine
in four rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Release bench (s)
     - New bench (s)
     - ``classify``, release and new (s)
   * - 1
     - 71.5
     - 64.8
     - 11.6 and 12.7
   * - 2
     - 70.4
     - 69.7
     - 13.2 and 12.7
   * - 3
     - 71.0
     - 77.6
     - 13.2 and 14.3
   * - 4
     - 72.9
     - 76.9
     - 14.0 and 14.6

The totals differ by up to 10% between rounds, more than the change in
cycles.
On average the new bench took 0.8 s more (1.1%), and ``classify`` 0.6 s
more, so it is not shown to be as fast as the release bench, and the frames
through slice 0 may cost more per cycle than the ring accesses that fill the
rest of the run.
