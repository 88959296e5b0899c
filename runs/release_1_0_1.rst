Release 1.0.1
=============

Release 1.0.1 is commit ``7adf99e``, built and signed off in run
``route_18``.
It changes the benches, the top's constraints and two settings of the layout
flow, and leaves the RTL as it was in release 1.0.

Since release 1.0
-----------------

.. list-table::
   :header-rows: 1

   * - Change
     - Record
   * - The slice's ``back_to_back`` checks the visit order over a spread of
       flows; the top's runs check overflow hits and counters, scan shift
       through every chain, ingress during the sweep and the ring reset in
       test mode, in 118,245 cycles instead of 155,132
     - ``runs/mutants.rst``
   * - The core reset's 880 ps bound into the slices stands in the top's
       constraints, which the layout flow and the sign-off command read
     - ``runs/reset_bound.rst``
   * - The clock pads at the slices stop above -14 ps of the top's mean, and
       the repair after routing keeps 5 ps of hold in hand, because the top's
       placement moved with the bound (``route_16``, ``route_17``)
     - ``runs/reset_bound.rst``
   * - Two more DRC draws at each level
     - below
   * - The slice run ``length_steps``, outside the listed runs, keeps a
       sequence of frame lengths on which the design misses one word per
       cycle (design review C9)
     - ``tb/README.rst``

Runs
----

In a fresh clone of ``7adf99e`` with an empty build folder, on this
machine's 15 cores (``THREADS=8``, ``SIGNOFF_JOBS=6``), beside the project's
locked limits:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - ``signoff: PASS`` in 145 minutes: ``SIGNOFF PASS dpe_slice: 28 passed;
       not applicable: frozen, antenna, rebuilt, levels, faults, record``,
       ``SIGNOFF PASS dpe_top: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``, ``signoff-own: PASS``; the figures went to
       ``runs/signoff.csv``
   * - ``make handoff``
     - All 30 views of both levels written and read back, in 2 minutes
   * - ``signoff run signoff/dpe_slice.toml --release``
     - ``SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with ``lock`` and ``record`` (20 of 20
       figures within their bounds) among the passes, in 45 minutes
   * - ``signoff run signoff/dpe_top.toml --release``
     - ``SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock``, ``levels`` and ``record`` (17 of 17
       figures within their bounds) among the passes, in 66 minutes, DRC
       included (282 windows)

The two release runs ran side by side in the same clone after the record
run, each with a folder of its own, and compared their figures with the
record that it had written.
The layout is that of ``route_17``: both levels' final DEFs have the same
content, since the flow's inputs are the same and the tools repeat at a
fixed thread count.
Other runs shared the machine during ``make signoff``: two DRC draws of the
top, two mutant draws of the top and ``make ci`` in another fresh clone,
which passed in 37 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``route_15``)
     - Release 1.0.1 (``route_18``)
   * - Top setup and hold, worst over modes and corners
     - +15.3 and +0.8 ps
     - +36.5 and +3.2 ps
   * - Flat setup and hold
     - +27.4 and +2.3 ps
     - +18.5 and +5.3 ps
   * - Slices from the top's mean clock arrival, SS, TT and FF
     - -20.9 to +4.1 ps
     - -19.4 to +4.2 ps
   * - Top power and IR drop
     - 156.2 mW and 2.10%
     - 156.0 mW and 2.10% (VSS; VDD 2.08%)
   * - Top cells, placed and final; hold buffers
     - 26,774 and 34,358; 3,686
     - 27,001 and 34,251; 3,431
   * - Top bench, cycles and the bench check's seconds
     - 155,132 and 66 s
     - 118,245 and 58 s
   * - Mutants, sign-off draw, slice and top
     - 26 and 26 of 30; 19 and 17 of 20
     - 26 and 27 of 30; 19 and 17 of 20
   * - Lines and branches covered, top
     - 95.9% and 94.2%
     - 96.2% and 94.5%

The slice's layout, views and figures are those of release 1.0, since no
input of its flow changed.

DRC over more of the die
------------------------

The sign-off command's DRC runs its deck on a draw of windows: 48 of the
slice's 240 and 282 of the top's 1,408.
Two more draws at each level were run with ``signoff run
signoff/dpe_LEVEL.toml --only drc --seed N --out DIR``, in the background
beside the other work.
``flow/drc_windows.py`` counts the distinct windows that several draws
covered, naming each window by the extent of each of its layers.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows
     - Result
   * - Slice, releases 1.0 and 1.0.1
     - sign-off draw (``route_15``, ``route_18``)
     - 48
     - pass, 0 violations
   * - Slice, releases 1.0 and 1.0.1
     - seed 11
     - 48
     - pass, 0 violations
   * - Slice, releases 1.0 and 1.0.1
     - seed 12
     - 48
     - pass, 0 violations
   * - Slice
     - all three
     - 105 of 240 distinct
     -
   * - Top, release 1.0
     - sign-off draw (``route_15``)
     - 282
     - pass, 0 violations
   * - Top, release 1.0
     - seed 11
     - 282
     - pass, 0 violations
   * - Top, release 1.0
     - seed 12
     - 282
     - pass, 0 violations
   * - Top, release 1.0
     - all three
     - 534 of 1,408 distinct
     -
   * - Top, release 1.0.1
     - sign-off draw (``route_18``)
     - 282
     - pass, 0 violations
   * - Top, release 1.0.1
     - seed 11 (on ``route_17``)
     - 282
     - pass, 0 violations
   * - Top, release 1.0.1
     - seed 12 (on ``route_17``)
     - 282
     - pass, 0 violations
   * - Top, release 1.0.1
     - all three
     - 532 of 1,408 distinct
     -

No violation was found, so the layout flow is unchanged by this part.
The draws of different seeds overlap: three draws of a fifth of the windows
each covered 44% of the slice and 38% of the top, not the 49% that
independent draws would reach on average.
The rest of each die was not checked.

Not run
-------

* DRC outside the windows above.
* Gate-level simulation beyond the sign-off command's own.
