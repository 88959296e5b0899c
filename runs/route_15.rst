Route 15: the whole sign-off from a fresh clone
===============================================

Run ``route_15`` is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
commit ``a2e7516`` with an empty build folder, on this machine's 15 cores
(``THREADS=8``, ``SIGNOFF_JOBS=6``).
It built both levels from synthesis to GDS, ran the sign-off command on the
slice and then on the top, and then the project's own checks.
The layout is that of ``route_14``: the flow's inputs are the same, and the
tools repeat at a fixed thread count.

A first call in another fresh clone of the same commit passed ``--record``
and ``--release`` together, which the sign-off command refuses (``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own``).
Its build and own checks gave the figures below as well, and ``make
handoff`` built and read back every view there.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS dpe_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff-own: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpe_slice``
     - ``dpe_top``
   * - Setup slack, worst over both modes and corners
     - +79.1 ps
     - +15.3 ps (``ingress_data[37]``)
   * - Hold slack
     - +7.0 ps
     - +0.8 ps at FF, inside the classifier
   * - Power, workload run
     - 35.2 mW
     - 156.2 mW, each slice at 35.15 mW
   * - Static IR drop, worst rail
     - 0.24%
     - 2.10%
   * - Mutants, all and control
     - 26 of 30, 19 of 20
     - 26 of 30, 17 of 20
   * - Lines and branches
     - 99.8% and 98.7%
     - 95.9% and 94.2%
   * - Die area
     - 22,685 um2
     - 139,106 um2
   * - Cells, placed and final
     - 42,616 and 49,133
     - 26,774 and 34,358
   * - Hold buffers in the final netlist
     - 5,278
     - 3,686
   * - SLVT share of the final netlist
     - 3.5%
     - 7.3%

Report lines
------------

.. code-block:: text

   PASS  placement    4 of 4 items passed, 702 s
   PASS  slack        36 of 36 items passed, 1822 s
   PASS  ir           2 of 2 items passed, 2588 s
   PASS  drc          3 of 3 items passed, 4963 s
           note: the deck ran on 282 of the die's 1408 windows; --seed draws others
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS dpe_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's items behind them: IR drop 2.0803% on VDD and 2.0957% on VSS
against 2.25%, setup 15.3 ps from ``ingress_data[37]``, hold 0.8 ps at FF
inside the classifier, and the level check reading the slice's ``PASS`` from
the same run.

Own checks
----------

.. code-block:: text

   flat_timing: dpe_top SS func: setup 27.4 ps, hold 14.5 ps
   flat_timing: dpe_top FF func: setup 199.8 ps, hold 2.3 ps
   clock_arrival: dpe_top SS func: u_slice3: ... offset from the top -20.9 ps (limit 30): PASS
   clock_arrival: dpe_top FF func: u_slice0: ... offset from the top +4.1 ps (limit 30): PASS
   lockup_latches: dpe_top SS shift: PASS
   scan_shift: dpe_top: chain 1 on clk: described 13524 flops, true, 4 lockup latches; seen 13524 flops true: PASS
   reset_x: dpe_slice: scan_out unknown in 0 of 644 samples: PASS
   check_cells: top-final: SLVT 2496 of 34358, 7.3% (limit 32%)

Every own check passes: scan shift through every chain of both levels,
control outputs known after reset in four states, flat timing in both modes
at SS and FF, clock arrival at SS, TT and FF, the lockup latches, withdrawn
cells and SLVT share, and the slice's utilization at the floorplan (53%).

Times
-----

The clone started at 14:09.
The build of both levels took 13 minutes, the slice's sign-off 30 minutes,
the top's 83 minutes (DRC most of it), and the own checks about 5 minutes:
128 minutes in all.
``make handoff`` then took 1 minute 43 seconds in the same clone and read back
all 30 views of both levels.

Not run
-------

* The sign-off command's release runs (``signoff run --release``), which
  compare figures with ``runs/signoff.csv`` and so ran after the record, in
  the same clone (``runs/release_1_0.rst``).
* The lock check, which found no locked limits beside this clone; the
  release runs and CI run it.
* DRC beyond the command's draw: 48 of the slice's 240 windows and 282 of the
  top's 1,408; the markers of 12 and 16 rules that stock blocks break too are
  not judged.
* The top's mutants stay outside the slice, whose own run covers it.
