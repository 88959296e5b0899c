Sign-off of the routed slice
============================

The slice was signed off whole twice, on runs ``route_2`` and ``route_3``,
each with ``signoff run signoff/dpe_slice.toml -D build=FOLDER`` on the final
DEF, GDS and synthesized netlist of that run.
Neither passes, but from ``route_3`` on every layout and timing check does.

First run, on ``route_2``
-------------------------

The slice's build folder was rebuilt from newer RTL (four bonding groups)
while this run went on, so its ``rtl`` and ``gatesim`` items compared
netlists and RTL of different ages, and its figures were not kept.
Its routing, drc, lvs, grid and clocks checks passed, and it found three
faults, two of them the flow's:

.. code-block:: text

   fail hold/shift/SS: -0.040558 ns (at least 0), rst_n to u_reset_sync.first$_DFF_P_/D
   fail port_buffers: 11 ports meet logic with no buffer or pad between: disp_valid,
        mod_credit_valid, ring_in_data[16], ring_in_data[25], ring_rst_n and 6 more
   fail other/rst_n: ring_rst_n: matches no crossing that an earlier entry has not taken

The flow had repaired hold in the functional mode alone, where the reset's
hold check is dropped, and in scan shift ``rst_n`` is timed as a port with
0 ps of input delay.
The clock tree stage now reads the shift constraints first and repairs hold
there, then reads the functional ones, which replace every delay that shift
set, and repairs setup and hold.
Placement had left a few ports on logic, so the same stage now puts a buffer
on every port whose net meets anything but one buffer or inverter (111 at
the slice, 451 at the top).
The crossings item is the configuration's: its shift-mode entry names
``ring_rst_n``, which the constraints time as a ring input in every mode.

Second run, on ``route_3``
--------------------------

.. code-block:: text

   FAIL  crossings    7 of 8 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   ERROR power        0 of 1 items passed
           error run: the workload test=workload fails on the final netlist: BENCH FAIL,
           after: ERROR cycle 12978: group 0: visit went from flow 0 to flow 212, passing flow 68 that waited
   FAIL  bench        15 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  rtl          7 of 7 items passed
   SIGNOFF FAIL dpe_slice (not signed off): 21 passed; failed: bench, coverage, mutants,
           gatesim, crossings, power, ir

.. list-table::
   :header-rows: 1

   * - Item
     - ``route_2``
     - ``route_3``
   * - Setup slack, worst mode and corner
     - +47.4 ps
     - +97.9 ps
   * - Hold slack, worst mode and corner
     - -40.6 ps (shift, SS)
     - +3.2 ps
   * - Ports without a buffer
     - 11
     - 0
   * - Router markers, DRC and LVS
     - none
     - none

The remaining failures are not the layout's.
The bench's workload run fails on the RTL itself, since it started to drive
every bonding group, and the coverage, gate-level, power and IR checks all
need that run.
The mutant score and the crossings entry are listed in ``signoff/pending``
with the other items.

Not run or not judged
---------------------

* Power and IR drop, for want of a passing workload, so the slice's share of
  the drop (0.75%) is not measured on this layout.
* The SRAMs are timed by their typical views, so every path that touches them
  is an estimate.

Rerun of gate simulation, power and IR on ``route_3``
------------------------------------------------------

Once the withdrawn visit-order check was out of the bench, gate simulation,
power and IR drop were run again on the same layout with
``signoff run signoff/dpe_slice.toml --only gatesim,power,ir``.
All three pass, and their pending rows were removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - gatesim
     - every run passes on the synthesized and the routed netlist, from three
       random starts and from all ones
   * - power
     - 34.5 mW on the workload (24.1 mW of it in the eight SRAMs)
   * - ir
     - 0.25% worst rail against 0.75%
