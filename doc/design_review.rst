Design review
=============

The plan was reviewed against the requirements before design work began, in
three reads: ordinary operation, limits and mode changes, and budgets.
Each finding below was worked through a concrete case, and the plan was
changed as the fix column says.
The last column names the bench run, flow run or sign-off item that covers
the finding.
Slice bench runs are named ``slice:test=NAME`` and top bench runs
``top:test=NAME`` (see ``tb/README.rst``).
Their current results are in the README's status table.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - With fixed bank phases (word ``k`` in bank ``k``, the writer in bank
       ``t mod 4`` and the reader in ``t+2 mod 4``), back-to-back 33- or
       40-byte frames of five words enter at 0.625 words per cycle and leave
       at 0.75, and 68-byte frames at 9 words in 12.
       Every length with ``L mod 32`` from 1 to 12 misses one word per cycle.
     - Words rotate through the banks across cells and frames, each cell's
       start bank is kept in its link entry, and the banks are arbitrated
       every cycle with the reader first and the writer catching up by a
       double write.
     - ``slice:test=lengths`` (33 to 100 bytes in eight steps, 40, 68 and
       2,000 bytes), ``length_pairs`` and ``workload`` (mixed lengths, with
       and without ingress gaps),
       each printing ingress and egress words per cycle.
       Result: 1.0000 in and out in every run.
   * - R2
     - high
     - The macros have no write mask.
       A ring write of a new rate to flow 17 while flow 17 receives a
       descriptor every four cycles is overwritten by the next write-back, or
       skipped by the bypass, so it never lasts.
       The flow table's DSID and quantum behave the same against the sequence
       number and deficit.
     - A ring write to a shaper or flow entry enters the datapath pipeline as
       an operation of its own.
       The ring owns the configuration fields and the datapath the running
       fields, and neither write undoes the other.
     - ``slice:test=ring_phase``: rate, depth, DSID and quantum writes at
       each of the four slot phases under back-to-back traffic of one flow,
       with both field sets read back.
       Result: passes.
   * - R3
     - high
     - After a ``clk`` reset alone the modulator still holds 36 of a
       channel's 48 blocks.
       Restarting credit at the programmed limit lets the slice send 84
       blocks into 48, and restarting at zero loses the 12 blocks the slice
       held, so after a few resets a 2,000-byte frame waits for ever.
       A frame cut by the reset leaves a start without an end.
     - After the sweep the slice pulses ``mod_credit_init``.
       The modulator discards the partial frame and returns its whole free
       space, and the slice starts credit at zero and counts from the 17th
       cycle after the pulse, so that returns still in the modulator's
       registers are not counted twice.
     - ``slice:test=clk_reset``: reset in mid-traffic with credit
       outstanding, then no channel over-sent or starved and the first
       access after the reset served.
       Result: passes, with every channel's credit read back against the
       port's count.
   * - R4
     - high
     - The 256-cell pool is shared.
       A bonding group on a channel with no credit fills all 256 cells in
       about 1 ms, and every other flow of the slice is then dropped although
       its channels have credit.
     - A cell count and a ring-programmed cell limit for each bonding group.
       Admission needs room under the group's limit as well as free cells
       and tokens.
     - ``slice:test=starve``: one channel without credit under sustained
       traffic while the other channels keep their rate.
       Result: passes.
   * - R5
     - medium
     - With request and done toggles, a ring reset alone after the ``clk``
       side took a request flips the request back, and the ``clk`` side makes
       a second access with reset values (a write of zero to entry 0).
       A ``clk`` reset alone can make the ring side report an access that was
       never made.
     - A four-phase handshake in which work starts only on a rising request
       with the acknowledge low and is carried out only if the request was
       still high when the ``clk`` side copied it, and a synchronized
       ``clk``-side ready flag with which the ring node answers busy itself.
     - ``slice:test=clk_reset`` and ``slice:test=ring_reset``: each domain
       reset alone with a ring access in flight, tables checked unchanged
       and the status busy or done.
       ``top:test=ring_cut``: 180 ring resets at each ``clk`` period of 41.1,
       35 and 50 ns, each cutting a write of node 0 and followed by a write
       to ``SNAPSHOT`` or ``SCRATCH``, which must be carried out once with its
       own data.
       Result: all pass, and the ring node's own unit test resets the ring
       at each of 48 handshake phases and in 270 slow-clock trials a period.
   * - R6
     - high
     - One 8-bit index for all four ways makes 256 sets of four entries.
       1,024 random keys overfill about 37% of sets, and about 200 flows
       cannot be installed.
     - A different index fold for each way, software that moves entries
       between ways, and an overflow table in registers sized by a model run,
       with the guaranteed flow count stated.
     - ``model/classifier_trial.py`` (result in the classifier hash chapter)
       and ``top:test=classify``, which installs a set that overflows into
       the overflow table.
       Result: with 40 overflow entries, 1,024 random keys installed in every
       one of 10,000 trials, and ``classify`` passes.
   * - R7
     - high
     - Enqueue and dequeue of one flow both read-modify-write its head, tail
       and count word.
       With reads in cycles 0 and 1 and writes in 2 and 3, the dequeue's
       write restores the old tail and count, a frame is cut out of the list
       and its cells leak.
     - One read-modify-write stage applies the enqueue and dequeue of one
       flow together.
     - ``slice:test=back_to_back``: one flow at full rate with a deep queue,
       checking frame order, count and that every cell returns to the free
       pool.
       Result: passes, with a descriptor every 4.000 cycles.
   * - R8
     - medium
     - The shaper's last-update time wraps after about 146 ms.
       A flow idle for one wrap plus 1 ms gets 1 ms of refill instead of a
       full bucket, and its burst is dropped.
     - A background refresh in the token memory's spare slots visits every
       entry well inside the wrap time, and the slot table states the
       outcome when refresh and descriptor meet.
     - ``slice:test=idle_wrap``: a flow idle longer than the wrap time, with
       a short time unit set through the ring, whose next burst conforms.
       Result: passes for 12,000 idle cycles, which tests the refill's clamp.
       A run longer than the wrap at the shortest unit (524,288 cycles) takes
       24 s and is not in the list.
   * - R9
     - high
     - M6 and M8 both run horizontally, so M8 straps meet a slice's M6 pins
       only where they lie exactly on them, and the slice pins may get no
       vias.
     - Vertical M7 straps over the whole die, slices included.
       Top signals use the M7 tracks between them.
     - The top's power grid (``flow/pdn_top.tcl``), checked by the sign-off
       grid check and the top's IR run.
       Result on run ``route_3``: the grid check passes at the top, every
       slice pin is fed, and the top's IR drop is 0.76% on VDD and 0.65% on
       VSS.
   * - R10
     - high
     - The slice's own clock insertion (about 85 ps) adds to every modulator
       output as seen from the top's mean arrival, 583 ps plus about 40 ps of
       port buffer against 578 ps, and the same offset needs about 1,400 hold
       buffers on the dispatch handover.
     - The top's tree delivers ``clk`` to each slice early by the slice's
       insertion delay at each corner, the SRAM clock pins hang on the
       register tree, and the dispatch has numeric budgets at the slice pins.
     - Flat timing across both levels at the slow and fast corners, and the
       top's port-register skew (``make signoff-own``).
       Result on run ``route_3``: flat setup +17.4 ps and hold +6.9 ps, and the
       slices' registers within 4.9 ps (SS) and 17.5 ps (FF) of the top's
       mean clock arrival.
   * - R11
     - medium
     - The SRAM Liberty already counts 2.55 mW at 900 MHz, so a macro power
       of 3 mW counts 5.5 mW per SRAM, and the 32 slice SRAMs form a band of
       about 3.3 W/mm2 that drops 2.7% or more at a 50 um bump pitch.
     - 0.45 mW is added to each SRAM, the IR limit is split as 0.75% in the
       slice and 2.25% in the top, and bumps lie at most 40 um apart over the
       band.
     - The locked limits (``power.macro_mw``, ``ir_drop_pct``) and the IR
       runs of each level.
       Result on run ``route_3``: the slice's drop is 0.25% against 0.75%
       and the top's 0.76% against 2.25%.
   * - R12
     - medium
     - The requirement counts placed cells, but a synthesized netlist has none
       of the hold buffers the SRAM inputs need (about five each, some 2,650
       per slice), nor tree and port buffers, so a count tuned at synthesis
       lands near 132,000.
     - Cells are counted at synthesis and after placement, and
       ``BONDING_GROUPS`` is set by the placed count, with each level's
       expected insertions listed.
     - The cell-count record in ``runs/`` at synthesis and placement, and
       the insertions in the budgets chapter.
       Result: placed at 4 groups, 196,586 cells in all, far above 111,000
       (``runs/bonding_groups.rst``).

Second review
-------------

A second read of the plan gave four more cases.
Each was run on the design as it stood, and only the credit restart needed a
change of the design.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - A flow holds one frame, and its dequeue reads the link after the
       frame's last cell before an enqueue of the same flow writes that link.
       The dequeue's table write would then take the stale link as the new
       head, lose the new frame and free an unrelated cell.
     - None needed.
       The queue manager works in windows of four slots, and the enqueue of
       a window writes its link in slot 2, before the dequeue's link read in
       slot 3, and merges into that dequeue's table entry.
       An enqueue of the next window takes the dequeue's result before its
       table write, where the queue is already empty or its head already
       fetched.
       The unit test now also follows every cell through the free pool.
     - Queue unit test ``enq_deq_sweep`` (``make -C tests/unit/queue
       sweep``): 24 cases of one and two frames held, one- and three-cell
       frames, and hit and miss paths, each with the enqueue at every offset
       from -16 to +16 cycles in every slot (3,168 steps).
       Result: all pass, and a copy whose enqueue ignores the dequeue's
       result fails 640 steps.
   * - S2
     - high
     - A flow's bonding group is changed while it has 40 cells queued.
       If the cells were returned to the flow's new group, that group's count
       would wrap below zero and drop all its frames, and the old group would
       keep 40 cells that do not exist.
     - None needed in the hardware, which carries each frame's admission group
       in its descriptor and returns the cells to it.
       The register chapter now allows the change under traffic and states
       that queued frames keep their group, in the counts and in the
       scheduler, which moves the flow when its first frame of the new group
       becomes the head.
       The reference model had let a group's visit send a head admitted under
       another group, and was corrected.
     - Model test ``test_group_change_under_traffic`` and
       ``slice:test=group_change``: flow 7 moved from group 0 to group 1 with
       40 cells queued, and back again under traffic.
       Result: passes, with old frames on group 0's channels and new ones on
       group 1's in order, and every group count 0 once drained.
       A copy that returns every cell to group 0 fails it.
   * - S3
     - high
     - The modulator registers ``mod_credit_init`` and, at the same edge,
       loads an ordinary return that it decided before the pulse.
       The slice counted returns from the cycle after the pulse, so it counted
       those blocks and again the same blocks in the free space report, and a
       later burst could overrun the modulator's buffer.
     - The slice ignores every return in the 16 cycles after the pulse, and
       the modulator reports its free space from the 17th cycle on, counted
       after its last ordinary return.
       A modulator whose returns reach the pins up to 16 cycles after it
       decides them loses and gains nothing.
     - Model test ``test_credit_quiet_after_init`` and
       ``slice:test=credit_init``: a ``clk`` reset in mid-traffic with the
       bench's modulator returning through 1, 2, 8 and 16 register stages,
       so that returns stand on the pins in every cycle up to P + 16.
       Result: passes, with every ``CREDIT_c`` equal to the modulator's free
       space when idle.
       The slice's previous credit unit fails it (``CREDIT_7`` reads 52
       against 39 blocks free, then a buffer overrun).
   * - S4
     - medium
     - A 5 ns ``clk`` reset while the ring node holds a request.
       If the ``clk`` side reset its copy of the previous request, the held
       request would look new after the reset and restart the access, while
       the ring node answers busy.
     - None needed.
       The previous request is not reset and follows the synchronized request
       through the reset, and an access starts only once the 256-cycle sweep
       has ended, by which time the ring side has seen the ready flag fall
       and dropped its request.
       The ring chapter states how long the sweep must be (18 cycles or more
       at a 100 MHz ``ring_clk``).
     - Ring unit tests (``make -C tests/unit/ring``): a 5 ns reset at every
       1 ns offset of a write to classifier entry 2 at the whole top, and at
       every 0.25 ns of slow and fast accesses at unit level.
       Result: no access starts after a reset and entry 2 reads back invalid
       at every offset, and a copy with an 8-cycle sweep fails at 38 offsets.

Findings of the closure runs
----------------------------

The runs that closed the design across both levels showed five more weak
points (C1 to C5), and the runs toward release 1.0.1 four more (C6 to C9).
Each is fixed, and the fix stands in the flow, the constraints or the
benches, and for C9 in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 30 35 30

   * - ID
     - Weak point
     - Fix
     - Covered by
   * - C1
     - The slice's view gives the tree builder the slice's clock tree path,
       220.5 ps at SS, where its registers' mean arrival is 246.4 ps, and the
       builder aims the slice pins at the top's earliest registers.
       The slices came 31 to 48 ps before the top's mean at SS.
     - The views record the slices' mean register arrival, and the top's
       clock tree stage pads each slice's clock pin against the top's mean.
     - Own check ``clock-arrival`` at SS, TT and FF (clock arrival record).
   * - C2
     - Through a slice's view, the core reset's bound of one period, which
       ignores clock latency, takes credit for the slice's own clock
       insertion: the top alone read 182 ps more slack than flat timing, and
       a later layout missed by 22.7 ps flat.
     - The top's constraints bound the reset into the slice pins at 880 ps,
       which the layout flow and the sign-off command read.
       Up to release 1.0 the bound stood in the layout flow alone.
     - Sign-off ``slack`` and own check ``flat-timing`` (flat timing and
       reset bound records).
   * - C3
     - Case analysis hides the trees of ``scan_en`` and ``test_mode`` from
       timing repair, which shrank a buffer there to ``HB1xp67`` after
       routing and left 466 ps of slew at SS.
     - The top freezes these trees after each repair of slew and load.
     - Sign-off ``electrical``.
   * - C4
     - The top's hold repair on global routes answered a clock estimate 110 ps
       later than the extracted one, and padded outputs and scan paths that
       the routed top did not need: 7,887 hold buffers.
     - Hold is repaired on placement estimates with a measured margin and
       after detailed routing on extracted parasitics.
     - ``make hold-buffers`` (hold buffer record).
   * - C5
     - The front end's unit test named bonding group 4, which a design of four
       groups refuses, and failed since the group count was set.
       Only the landing checks were run for each change, and they leave the
       unit tests out.
     - The test fills the pool through group 2.
     - ``make -C tests/unit/front test``: six runs pass.
   * - C6
     - The sign-off's mutant draw passed at both levels with survivors that
       were test holes, and two other draws of the release 1.0 benches fell
       below the bar: the slice's seed 12 caught 25 of 30, and the top's
       seeds 11 and 12 caught 23 and 25 of 30, seed 12 only 11 of 20 in
       control logic.
       The top's runs took 66 s, over the 40 s that the gate-level and
       mutant checks allow.
     - The slice's ``back_to_back`` checks the visit order over a spread of
       flows in three held groups.
       The top's runs check overflow hits and counters before the short
       reset, scan shift through every chain, words held on the pins during
       the sweep, counter snapshots while frames pass, and a write in test
       mode during the ring reset; they are shorter, and each stops at about
       one and a half times its length.
       Where no run can see a survivor, the mutant record gives the reason.
     - Sign-off ``mutants`` in the sign-off draw and seeds 11 and 12 at each
       level (mutant record).
   * - C7
     - Sign-off read the core reset into the slices against one period
       through the slice's view, which takes credit for the slice's clock
       insertion (C2); the 880 ps bound stood only in the layout flow.
     - The bound stands in the top's constraints, with its reason, and the
       flow sets none of its own.
     - Sign-off ``slack`` and own check ``flat-timing`` (reset bound
       record).
   * - C8
     - Sign-off's DRC judges a draw of windows: 48 of the slice's 240 and
       282 of the top's 1,408.
     - Two more draws at each level, run on the release layouts.
     - Sign-off ``drc`` at seeds 11 and 12 (release 1.0.1 record).
   * - C9
     - Frames of 33, 34, 36, 48, 64, 65, 96 and 100 bytes in turn from one
       power-up left the modulator port idle for one cycle in the first
       window of 100 bytes (0.9988 words per cycle), while admitted frames
       had credit.
       No listed run of release 1.0.1 made this sequence.
     - Fixed in release 1.1: the reader's cell buffer holds eight cells, so
       the walk of the next frame no longer waits behind a four-cell frame
       (queue manager chapter, Read path; egress idle record).
       The slice takes the fix by a functional ECO on release 1.0.1's
       layout (release 1.1 record).
     - Slice runs ``lengths``, which begins with this sequence, and
       ``length_pairs``, both listed; ``lengths`` fails with the four-entry
       reader.

On the final design
-------------------

Each finding above is covered on the final design as follows.
Bench runs are judged by the sign-off's bench check in the whole sign-off of
run ``route_21`` (``make signoff`` of release 1.1, commit ``85abac1``), and the unit tests and the model test ran
on the same RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - ID
     - Run on the final design
     - Result
   * - R1
     - ``slice:test=lengths``, ``length_pairs`` and ``workload``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - R2
     - ``slice:test=ring_phase``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - R3
     - ``slice:test=clk_reset``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - R4
     - ``slice:test=starve``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - R5
     - ``slice:test=clk_reset`` and ``ring_reset``, ``route_21``; ring unit
       tests; ``top:test=ring_cut`` in ``route_29``
     - Passes (slice bench check, 16 of 16 items); the ring unit tests pass (31 offsets, 0 failed); ``ring_cut`` passes (top bench check of ``route_29``, 11 of 11 items)
   * - R6
     - ``model/classifier_trial.py`` and ``top:test=classify``, ``route_21``
     - The trial, rerun with 10,000 trials of 1,024 keys: 40 overflow entries at worst and every key installed in every trial; ``classify`` passes (top bench check, 9 of 9 items)
   * - R7
     - ``slice:test=back_to_back``, ``route_21``
     - Passes (slice bench check, 16 of 16 items), a descriptor every 4.000 cycles
   * - R8
     - ``slice:test=idle_wrap``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - R9
     - Sign-off ``grid`` and ``ir`` of the top, ``route_21``
     - Passes: grid check 7 of 7 items, IR drop 2.09% on VDD and 2.11% on VSS against 2.25%, with each slice counted at its own power
   * - R10
     - Own checks ``clock-arrival`` and ``flat-timing``, ``route_21``
     - Pass: the slices' registers lie -19.0 to +4.4 ps from the top's mean over SS, TT and FF, and flat timing has +18.5 ps of setup and +5.3 ps of hold
   * - R11
     - Sign-off ``ir`` and ``power`` of both levels, ``route_21``
     - Pass: slice 0.26% against 0.75% and 35.3 mW; top 2.11% against 2.25% and 156.8 mW for the block
   * - R12
     - Cell counts of ``route_18`` and ``route_21``
     - 197,465 placed cells (4 x 42,616 + 27,001), the planned size, against the 111,000 of the estimate (cells per unit in ``runs/bonding_groups.rst``); 233,211 final cells after the ECO (4 x 49,740 + 34,251)
   * - S1
     - Queue unit test ``enq_deq_sweep``
     - Passes: 24 cases, 0 failed
   * - S2
     - ``slice:test=group_change``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - S3
     - ``slice:test=credit_init``, ``route_21``
     - Passes (slice bench check, 16 of 16 items)
   * - S4
     - Ring unit tests
     - Pass: no access starts after a reset, and the 8-cycle sweep still
       fails as it must
   * - C1 to C5
     - As in their rows, ``route_21``
     - C1 and C2: own checks pass (above); C3: electrical passes at both levels; C4: 3,431 hold buffers at the top, the layout of release 1.0.1; C5: the front end unit test passes its six runs
   * - C6
     - Sign-off ``mutants`` in ``route_21``, and the draws of seeds 11 and 12
       at each level
     - Slice 26 of 30 and 19 of 20 (the fix of release 1.1 made a new draw,
       whose survivor in the ring node ``ring_reset`` now catches), top 27 of
       30 and 17 of 20 in the sign-off draw; seeds 11 and 12 at 29 and 28 of
       30 (slice, rerun at ``85abac1``) and 27 and 30 of 30 (top) (mutant
       record)
   * - C7
     - Sign-off ``slack`` and own check ``flat-timing``, ``route_21``
     - Sign-off reads the 880 ps bound at the slice pins; flat timing reads
       the whole path within the period (reset bound record)
   * - C8
     - Sign-off ``drc`` at seeds 11 and 12 on both releases' layouts
     - Pass, 0 violations in every draw; 105 of the slice's 240 windows and
       532 of the top's 1,408 covered on release 1.0.1 (release 1.0.1
       record)
   * - C9
     - Slice runs ``lengths`` and ``length_pairs``
     - Pass, 1.0000 words per cycle in every egress window (``route_21``)