Register ring and common blocks
===============================

Each ring node has two halves.
The ring side (``dpe_ring_node``) runs on ``ring_clk``: it watches the words
that pass, takes the requests for its node and sends the answers.
The ``clk`` side (``dpe_node_regs``) holds the common registers, decodes
``address[15:8]`` to the units' register ports and carries out one access at a
time.
The two halves meet through a four-phase request and acknowledge handshake.
``dpe_top_regs`` (node 0) and ``dpe_slice_regs`` (nodes 1 to 4) each place
one of both halves and give the units' ports their names.

.. list-table:: Register pages of a node
   :header-rows: 1

   * - ``address[15:8]``
     - Top (``dpe_top_regs``)
     - Slice (``dpe_slice_regs``)
   * - 0x00
     - common registers
     - common registers
   * - 0x01
     - ``parser_csr_*``
     - ``front_csr_*``
   * - 0x02
     - ``classifier_csr_*``
     - ``queue_csr_*``
   * - 0x03
     - ``dispatch_csr_*``
     - ``egress_csr_*``
   * - 0x04 to 0xFF
     - error
     - error

``csr_write``, ``csr_addr``, ``csr_wdata`` and ``snapshot`` go to every unit
of the level, and ``csr_valid`` only to the addressed one.
The common registers are given in the interface specification.

Ring side
---------

The ring side frames the words as they arrive.
A valid word is a header unless the word in the cycle before was a header, so
a lone word or a word after a gap starts a new message.
A request for this node is taken only while the node is idle.
The node then keeps the write bit, the low 24 header bits and the data word,
and passes on neither word.
A header that arrives without its data word is dropped.
A request that meets a node already holding one is passed on unanswered.

Every other word is passed on through one register.
The answer is sent as soon as the access has ended, in place of whatever
words arrive in those two cycles.
It never starts right after a header that was passed on, so it never splits a
message, and the data word of any header dropped for it is dropped too.
A message that meets an answer is therefore lost whole.

.. list-table:: Ring side states
   :header-rows: 1

   * - State
     - Action
     - Next
   * - ``IDLE``
     - Watch for a request to this node
     - ``TAKE`` on such a header
   * - ``TAKE``
     - Keep the data word
     - ``START``, or ``IDLE`` when no word follows
   * - ``START``
     - Answer busy if the ``clk`` side is not ready, else raise ``request`` once
       the ``clk`` side is idle
     - ``SEND_HEADER`` or ``WAIT``
   * - ``WAIT``
     - Hold ``request`` until ``acknowledge``, keep the answer, drop
       ``request``; answer busy if ready falls first
     - ``RELEASE`` or ``SEND_HEADER``
   * - ``RELEASE``
     - Wait for ``acknowledge`` to fall
     - ``SEND_HEADER``
   * - ``SEND_HEADER``, ``SEND_DATA``
     - Send the answer
     - ``IDLE``

Node numbers in identical slices
--------------------------------

The slice is hardened once and placed four times, so its netlist cannot hold
its own node number.
Instead every slice takes requests whose node field is 1 at its ``ring_in``
and passes every header on with the node field one less (parameter
``NODE_STEP`` = 7, modulo 8).
A request for node ``N`` therefore reaches slice ``k`` with the field
``N - k``, and is taken by slice ``N - 1``.
On the return from slice 3, node 0 adds 4 back to every header before
``ring_out``.
Node 0 itself takes requests with the field 0 and passes headers on
unchanged.
The interface specification gives what you see of this at the slice's pins.

Handshake
---------

.. list-table:: Handshake signals
   :header-rows: 1

   * - Signal
     - From
     - Crossing
     - Function
   * - ``request``
     - ring side
     - ``dpe_sync``
     - High from the start of the access until ``acknowledge`` is seen
   * - ``request_write``, ``request_address``, ``request_data``
     - ring side
     - held
     - Stable while ``request`` is high, and copied by the ``clk`` side when it
       starts
   * - ``ready_flag``
     - ``clk`` side
     - ``dpe_sync``
     - The level's ``ready``, registered
   * - ``active``
     - ``clk`` side
     - ``dpe_sync``
     - High from the start of an access until ``acknowledge`` falls
   * - ``acknowledge``
     - ``clk`` side
     - ``dpe_sync``
     - High from the end of the access until ``request`` is seen low
   * - ``response_data``, ``response_status``
     - ``clk`` side
     - held
     - Stable while ``acknowledge`` is high

The ``clk`` side copies the request on a rising synchronized ``request``
while ``ready`` is high and no access is active, and raises ``active``.
The synchronizer's first stage samples ``request`` at the same edge as the
copy, so two cycles later the synchronized ``request`` shows whether the
request was still high when it was copied.
Only then is the copy carried out: the unit decoded from the copied page gets
its ``csr_valid`` pulse in the next cycle, and common registers and undecoded
pages are answered at once.
If the request was already low, ``active`` falls and no access is made.
The ring side writes ``write``, ``header_tail`` and ``data`` only while
``request`` is low, so a copy taken while it is high holds one request, and a
request cut by a ring reset before the copy is never carried out, alone or
mixed with the next one.
The answer is registered, ``acknowledge`` rises, and both ``acknowledge`` and
``active`` fall once ``request`` is seen low.
The check adds two ``clk`` cycles to a unit access and one to a common
register.

Resets
------

Both resets pass through ``dpe_reset_sync``, two flip-flops on the
destination clock.
Assertion is synchronized as well as release, so a reset takes effect two or
three edges after the pin falls, the clock must run while it is applied, and
no flip-flop past the pin has an asynchronous reset.
With ``test_mode`` high the pin drives the reset directly.

``dpe_sync`` has no reset.
The handshake's synchronizers follow the other side through a reset of their
own domain, so the first request after a reset sees the true state of the
other side.

.. list-table:: One domain reset during an access
   :header-rows: 1

   * - Reset
     - Phase
     - Outcome
   * - ``clk``
     - any
     - ``ready_flag`` falls, the ring side drops ``request`` and answers busy.
       The sweep lasts far longer than the ring side takes to see this, so
       ``request`` is low before ``ready`` returns, and no rising edge is left
       to start an access.
   * - ``clk``
     - none held
     - Requests are answered busy by the ring side until the sweep ends.
   * - ring
     - before ``request`` rises
     - Nothing reaches the ``clk`` side.
   * - ring
     - ``request`` high
     - ``request`` falls. If the ``clk`` side copied it while it was still
       high, the access completes there, ``acknowledge`` rises and falls again
       at once, and the result is discarded. A copy taken after it fell is
       dropped without an access. A request taken after the reset waits in
       ``START`` until ``active`` is low, so it never takes the earlier
       access's answer.
   * - ring
     - answer being sent
     - The answer is lost.

Common blocks
-------------

.. list-table:: Wrappers
   :header-rows: 1

   * - Module
     - Contents
     - Ports
   * - ``dpe_sync``
     - Two flip-flops per bit, without a reset
     - ``clk``, ``d[WIDTH-1:0]``, ``q[WIDTH-1:0]``
   * - ``dpe_reset_sync``
     - Two flip-flops and the ``test_mode`` bypass, active-high output
     - ``clk``, ``rst_n``, ``test_mode``, ``reset``
   * - ``dpe_clock_gate``
     - ``ICGx2_ASAP7_75t_R`` with ``scan_en`` on its test enable
     - ``clk``, ``enable``, ``scan_en``, ``gated_clk``
   * - ``sram_256x64``, ``sram_256x32``, ``sram_256x34``
     - ``fakeram_256x64``, ``fakeram7_256x32``, ``fakeram7_256x34``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata``, ``rdata``

The clock gate cell is the RVT two-drive one, because the cell list withdraws
every SLVT clock gate and every one-third-drive cell, and its latch has at
most two transistors in series.

The macros' simulation models are in ``tb/models``.
A write replaces the whole word, read data appears after the clock edge and
is held in a register, and the output is unknown after any cycle that is not a
read (``ce`` low or a write).
List a model beside each macro in the sign-off configuration.
``tb/models/ICGx2_ASAP7_75t_R.sv`` serves simulations of your own only.
Sign-off builds the cell from the kit's Liberty, so the model must not be
listed there.

Slice integration
-----------------

``dpe_slice`` holds the two reset synchronizers, ``dpe_slice_regs`` and the
three units, wired as the plan's table of slice unit connections gives.
``ready`` is the AND of the three units' ``init_done``.
The scan chains are empty in the RTL: ``scan_out`` is ``scan_in`` ANDed with
``scan_en``, and the flow stitches each chain ahead of that gate, so
``scan_out`` stays low while ``scan_en`` is low.

.. list-table:: Crossings of the slice, for the sign-off configuration
   :header-rows: 1

   * - From
     - Scheme
   * - ``rst_n``, ``ring_rst_n``
     - reset
   * - ``u_regs.u_node.request``
     - synchroniser, into ``u_regs.u_regs.u_sync``
   * - ``u_regs.u_regs.ready_flag``, ``active``, ``acknowledge``
     - synchroniser, into ``u_regs.u_node.u_sync``
   * - ``u_regs.u_node.write``, ``header_tail``, ``data``
     - qualified by the copy at the start of the access
   * - ``u_regs.u_regs.response_data``, ``response_status``
     - qualified by the synchronized ``acknowledge``

The top has the same names under its own instance of ``dpe_top_regs``.

Verification
------------

``tests/unit/ring`` holds two testbenches.
``tb_ring`` drives node 0 and four slice nodes in a chain, with a stand-in
unit on every page and a stand-in for the sweep.
``tb_ring_top`` reaches every node through the whole ``dpe_top`` with its real
slices.
Run ``make -C tests/unit/ring`` to lint the nodes and run both testbenches.
It then runs ``tb_ring`` three more times, and each run must fail: against a
``clk`` side that starts on a high request instead of a rising one, against
one whose ``request_last`` is cleared by the ``clk`` reset, and with an
8-cycle stand-in sweep (``+early_sweep=8``).

.. list-table:: Testbench runs
   :header-rows: 1

   * - Test
     - Checks
   * - common registers
     - ``IDENTITY``, ``STATUS`` and ``SCRATCH`` of every node, error answers
   * - unit register ports
     - Each page reaches exactly its unit once, with done, busy and error
       passed back
   * - snapshot
     - One pulse to the units of the written node only
   * - messages passed on
     - Commands 00 and 11, responses and node 6 come back unchanged
   * - lone header, messages met while a node answers
     - No access from a lone header, answers intact, other messages whole or
       lost whole
   * - ``clk`` reset alone
     - Busy during the sweep, busy for an access cut by the reset, no access
       started from a request held across it, also with a sweep of 8 cycles
   * - ring reset alone
     - Reset at each of 48 cycles of a slow write, then a read of that unit in
       the first cycle after the reset: at most one write, and the read sees it
   * - ``clk`` reset sweep
     - A 5 ns ``rst_n`` pulse at every 0.25 ns offset from 20 ns before the
       request header reaches node 4 until its answer has left, for a write
       and a read of the slow unit and a write of a fast one with the
       256-cycle sweep, for both writes with a 20-cycle sweep, and with a
       30 ns pulse and no sweep for the fast write. Each access is answered
       once, busy or done, no access starts
       from a request held across the reset or raised during it, and the unit
       keeps its reset value unless the whole access came after the reset.
   * - whole top
     - Every node busy while the ``clk`` side is in reset and in the sweep,
       then ``IDENTITY``, ``SCRATCH`` and an error answer of each node, and a
       message to node 7 that comes back unchanged
   * - whole top, ``clk`` reset sweep
     - A 5 ns ``rst_n`` pulse at every 1 ns offset from 5 ns before the header
       of a write of classifier entry 2 reaches node 0 until 85 ns after it,
       and every 3 ns for a read. Each access is answered once, busy or done,
       no unit access starts after the reset, ``request`` is always low again
       before ``ready`` returns, and entry 2 then reads back invalid.

The 20-cycle sweep returns ``ready`` while the ring side still holds a request
that it raised before the reset.
That is the case that ``request_last`` covers, because it follows the
synchronized request through the reset.
Clearing ``request_last`` in the reset makes a difference only when ``ready``
is already high in the first cycle after the reset.
Neither level does that, so only the run without a sweep can tell the two
apart.

The sweep must also outlast the ring side's reaction.
The ring side can raise ``request`` up to two ring cycles after the ready flag
falls, and the ``clk`` side then starts that access if ``ready`` has
returned.
The ring side next sees the flag low, drops the request and answers busy,
although the write is carried out.
With a 5 ns reset, a 16-cycle sweep (``+early_sweep=16``) still shows this
at three offsets, and an 18-cycle one at none.
The 256-cycle sweep leaves a wide margin at a 100 MHz ``ring_clk``, and by the
same count it would stop being enough only below about 7 MHz.
Without a sweep, a reset shorter than one ring cycle may pass unseen by the
ring side, and a request that it cut is then never answered.
