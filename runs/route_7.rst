Route 7: scan enable slew and the top band
==========================================

Runs ``route_6`` and ``route_7`` take both levels from synthesis to GDS on
the RTL with the credit quiet period and the gated slice scan inputs.
The slice is the same in both (its DEF is identical), and the top differs
only in its outline.

Scan enable slew
----------------

Sign-off had found the top's scan enable tree over the 320 ps slew limit at
SS in every run since ``route_3`` (129 pins in ``route_5``), although the
flow's own repair met the limit.
The flow repaired slew with the functional constraints loaded, and these hold
``scan_en`` at 0 by case analysis, so OpenSTA gave the whole tree no slew and
``repair_design`` never saw it.
With the case analysis lifted on the routed top of ``route_5``, the flow's
estimates showed the same 129 pins over, worst 373 ps on a ``BUFx2`` that
drove 28 scan enables and a further buffer.

.. code-block:: text

   Fanout  Cap     Slew    Delay   Time
        9  28.325  103.781 126.507 332.921 ^ rebuffer27/Y (BUFx5_ASAP7_75t_R)
       28  47.554  369.477 219.174 552.095 ^ rebuffer224/Y (BUFx2_ASAP7_75t_R)
                   373.079  21.593 573.688 ^ ...g_overflow[37].u_gate.u_icg/SE

The clock tree and routing stages now lift the case analysis on ``scan_en``
and ``test_mode`` for ``repair_design`` alone and read the constraints again
after it.
Sign-off's electrical check passes on ``route_7`` at every corner in both
modes.

Top band
--------

In ``route_6`` the top's detailed routing stopped with 2,476 violations,
mostly shorts and end-of-line spacing on M6, M2 and M4, in the strip between
the slices' north edges and the classifier's ways and at the ways' pin
channel mouths.
That strip was 5.4 um tall, and the wires from the band's middle to the four
dispatch stages run through it, under the ways.
Runs from the same netlist with a placement density of 0.55 and with 10 um
pin channels still left 2,021 and 1,924 violations.
A band of 65 um in place of 60 gives the strip 10.8 um, and the same netlist
then routed clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Top outline (um)
     - Overflow after repair
     - Detailed routing violations
     - Setup, hold at the flow's end (ps)
   * - ``route_6``
     - 637.6 x 211.7
     - 10,381
     - 2,476
     - not extracted
   * - ``route_7``
     - 637.6 x 218.2
     - 423
     - 0
     - +18.5, +9.5

The top stays about 3:1 (2.92:1).
Sign-off's own figures on ``route_7`` are in ``runs/signoff.csv``.
