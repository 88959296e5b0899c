Budgets
=======

Every path of the engine is timed against a core period of 1,111 ps at the
slow corner (SS, 0.63 V, 100 C).
Each path loses 33 ps of setup uncertainty, so 1,078 ps are left for the
launch, the logic and the setup time.
Cells and nets are derated by 5% early and late, and the SRAMs by 10%,
because their views are typical only.
The constraints in ``constraints/`` and the sign-off configurations in
``signoff/`` take their values from here.

The cell figures used below come from the kit's Liberty, read at an input
slew of 20 ps and a small load.

.. list-table:: Cell figures
   :header-rows: 1

   * - Figure
     - Value
   * - Clock to output of the scan flop (``SDFHx1``), SS
     - 97 ps
   * - Setup of the scan flop's data input, SS
     - 36 ps
   * - Delay of ``BUFx4`` into 5.8 fF, SS
     - 45 ps
   * - Clock to output of the scan flop, FF
     - 48 ps

Port budgets
------------

An input delay is the part of the period used outside the level, counted
from the mean clock arrival at the level's registers, and an output delay
likewise.
What is left, less the 33 ps of uncertainty, belongs to the level.
The minimum delay of every port is 0 ps, so each level meets hold at its own
port registers with no help from the other side.

.. list-table:: Top ports in functional mode
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Inside path
   * - ``ingress_*`` in
     - 720 ps
     - 358 ps
     - pin buffer and wire to a register within about 20 um, and its setup
   * - ``ingress_ready`` out
     - 720 ps
     - 358 ps
     - register beside the pin, 97 ps, and the pin buffer, 45 ps
   * - ``modN_*`` in and out
     - 500 ps
     - 578 ps
     - shared with the slice, below
   * - ``ring_*`` in and out
     - 5,000 ps
     - 4,967 ps
     - ring node registers, one hop
   * - ``scan_*`` in and out
     - 500 ps
     - 578 ps
     - first or last scan flop of a chain

The ingress input leaves 358 - 45 - 36 = 277 ps for the wire and for the 5%
derate, which is why the ingress registers sit beside their pins.

The modulator's 578 ps run from a slice register, through the slice's south
pin and the top's wire, to the die edge.
The top's share is its port buffer (45 ps) and about 5 um of wire, which the
budget rounds up to 100 ps.
The slice is therefore constrained with 600 ps outside and keeps 478 ps for
its register (97 ps) and its own pin buffer (45 ps).
The same split holds for the credit inputs.

In scan shift both clocks run at 10 ns, and every port of both levels has
5,000 ps outside.

Dispatch at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top drives each slice from a dispatch stage placed above the slice's
north pins, and the slice registers every dispatch input at its pins and
drives every dispatch output from a register.
The top's side of the input path is longer, because the stage selects one of
three buffered words and fans its read pointer out to 85 bits.

.. list-table:: Slice ports in functional mode
   :header-rows: 1

   * - Ports
     - Outside
     - Inside
     - Outside path, estimate
     - Inside path, estimate
   * - ``disp_valid``, ``disp_data``, ``disp_start``, ``disp_end``,
       ``disp_bytes``, ``disp_flow``
     - 500 ps
     - 578 ps
     - 97 + 60 (3:1 select) + 45 (fan-out) + 20 (wire) = 222 ps
     - 45 + 36 = 81 ps
   * - ``disp_ready``, ``verdict_valid``, ``verdict_conform``
     - 500 ps
     - 578 ps
     - 20 (wire) + 100 (take and count) + 36 = 156 ps
     - 97 + 45 = 142 ps
   * - ``mod_*`` in and out
     - 600 ps
     - 478 ps
     - top buffer and wire, 100 ps
     - 142 ps out, 81 ps in
   * - ``ring_*`` in and out
     - 5,000 ps
     - 4,967 ps
     - hop through a channel
     - ring node register
   * - ``scan_in``, ``scan_out``
     - 500 ps
     - 578 ps
     - segment end of the top or the slice before
     - first or last scan flop

Both sides of the dispatch keep more than twice their estimated path, so
each level can close alone and the flat timing across both levels, at the
slow and the fast corner, has room for the clock offset between them.
That offset is held to 30 ps, because the top's tree delivers ``clk`` to each
slice's ``clk`` pin early by the slice's own mean insertion delay.

Clock crossings and the reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` are asynchronous.
Every path between them is bounded to 1,111 ps without clock latency, and
has no hold check.
The request, the acknowledge and the ready flag cross through two-stage
synchronizers, and the address, data and response are held while they cross,
so the bound keeps every held bit within one core cycle of its qualifier.

``rst_n`` is asynchronous in functional mode and reaches only the first stage
of its synchronizer, so it has the same 1,111 ps bound.
``ring_rst_n`` is timed as a ring input with 5,000 ps outside, which also
bounds it.
In scan shift ``test_mode`` bypasses both synchronizers, and both resets are
timed as ports.

SRAM timing
-----------

The macros' typical view gives 218 ps from clock to read data and 50 ps of
setup and hold on every input.
With the 10% derate these become 240 ps and 55 ps for setup.

.. list-table:: SRAM paths at SS
   :header-rows: 1

   * - Path
     - Budget
   * - Read data to a register
     - 1,078 - 240 - 36 = 802 ps of wire, so read data goes straight to a
       register and no logic is placed after the macro
   * - Register to an SRAM input
     - 1,078 - 97 - 55 = 926 ps for the address, data and enable logic
   * - Hold at an SRAM input, FF
     - 50 + 8 = 58 ps needed against 0.95 x 48 = 46 ps of clock to output,
       plus the skew between the macro's clock and the launching flop's

The SRAM clock pins hang on the register tree, so that skew stays within
about 30 ps, and each input needs up to 42 ps of delay.
At about 10 ps a buffer at FF, this is about five hold buffers on each SRAM
input (estimate).

Decision latency
----------------

The verdict must reach the slice pins within 8 cycles of the start word.

.. list-table:: Decision latency, from the start word at the pins
   :header-rows: 1

   * - Step
     - Cycles
   * - Pin register
     - 1
   * - Wait for a read slot of the token memory
     - 0 or 1
   * - Read, bypass, refill, cap, test, verdict register (see the front end)
     - 5
   * - Verdict register to the pins
     - 1
   * - Total
     - 7 or 8

The budget has no spare cycle, so no stage may be added between the
dispatch pins and the verdict register.

Power and IR drop
-----------------

The drop limit of 3% per rail is shared between the levels, because their
drops add: 0.75% inside a slice, from its M6 pins to its cells, and 2.25% in
the top, from the bumps to the slices' pins and the top's own cells.
The kit's nominal supply is 0.70 V (0.63 V at SS and 0.77 V at FF).

.. list-table:: Drop shares
   :header-rows: 1

   * - Level
     - Share
     - At 0.70 V
     - At 0.63 V
   * - slice
     - 0.75%
     - 5.3 mV
     - 4.7 mV
   * - top
     - 2.25%
     - 15.8 mV
     - 14.2 mV
   * - rail
     - 3%
     - 21.0 mV
     - 18.9 mV

Each SRAM counts 3 mW.
Its Liberty gives 2 x 1.345 pJ a cycle at 900 MHz, which is 2.42 mW, and
0.129 mW of leakage, so 2.55 mW, and the sign-off setting ``power.macro_mw``
adds the remaining 0.45 mW.
The clock pins are never gated, so every SRAM draws this in every cycle.
A slice's eight SRAMs draw 24 mW, the top's four 12 mW, and all 36 draw
108 mW.

The slice SRAMs form one band across the die, 42 um tall, with about 118 um
of macro width in each 145 um slice.
Taken over a band of 145 x 50 um for each slice, the SRAMs alone draw about
3.3 W/mm2, twice the density of an ordinary logic block.

The top is fed only at bumps.
Each rail's M9 straps are 20 um apart, and its bumps sit on every second one
of them, 40 um apart along the strap, so each rail has a bump grid of 40 um.
The other rail's bumps sit on its straps between these, offset by 20 um along
them.
Each bump is a pad of 16 x 16 um, and the feed model takes source points
every 2 um along the strap where it runs under the pad, nine points a bump,
not a single point at the bump's centre.
With that model, the sign-off tool's notes for this kit give 1.3% of drop
for a grid of straps up to M9 at 1.6 W/mm2 and a 50 um pitch.
The drop grows with the density and with the square of the pitch, so the band
gives 1.3 x (3.3 / 1.6) x (40 / 50)^2 = 1.7% at a 40 um pitch (estimate),
inside the top's 2.25%, where a 50 um pitch would give 2.7%.
The IR-drop runs at each level replace this estimate.

Cell counts
-----------

The requirement counts placed standard cells, without taps, fill and decap.
The flow adds cells after placement that the placed count does not hold, so
the expected insertions are listed for each level.

.. list-table:: Expected insertions after placement, estimate
   :header-rows: 1

   * - Cells
     - Slice
     - Top's own
     - Basis
   * - Hold buffers on SRAM inputs
     - 2,650
     - 1,480
     - five on each input: 530 inputs in a slice (6 x 74 + 42 + 44), 296 in
       the top (4 x 74)
   * - Hold buffers on scan paths
     - 0.28 a flop
     - 0.28 a flop
     - 800 buffers for 2,900 flops seen on this kit
   * - Clock tree buffers
     - one for about 20 sinks
     - one for about 20 sinks
     - leaf clusters and the levels above them
   * - Port buffers
     - 261
     - 525
     - one at every port that switches, clocks aside
   * - Lockup latches
     - 0
     - 20
     - one at the top after each slice's segment of a chain, four a chain;
       a slice's chains stay on one clock and need none

``BONDING_GROUPS`` is chosen from 4 to 16 by the placed count.
After placement at the planned value of 8, you take the placed count of the
whole block, four slices and the top's own cells, and the change in that
count for each step of the parameter, estimated from the synthesized counts
at two values.
The parameter is then set to the value whose placed count lies nearest
111,000, the smaller value on a tie, and the count is taken again after
placement at that value.
The final count is the placed count plus the insertions above, and the README
reports the synthesized, placed and final counts of each level.
Throughput does not depend on the parameter, so no test changes with it.
