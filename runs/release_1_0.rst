Release 1.0
===========

Release 1.0 is commit ``a2e7516``, built and signed off in run ``route_15``
(``runs/route_15.rst``).

Runs
----

In a fresh clone of ``a2e7516`` with an empty build folder, on this machine:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff SIGNOFF_ARGS=--record``
     - ``signoff: PASS`` in 128 minutes: ``SIGNOFF PASS dpe_slice`` (27
       checks), ``SIGNOFF PASS dpe_top`` (28 checks), ``signoff-own: PASS``;
       the figures went to ``runs/signoff.csv``
   * - ``make handoff``
     - All 30 views of both levels written and read back, in 1 minute 43
       seconds
   * - ``signoff run signoff/dpe_slice.toml --release``
     - ``SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna,
       rebuilt, levels, faults``, with ``lock`` and ``record`` (20 of 20
       figures within their bounds) among the passes
   * - ``signoff run signoff/dpe_top.toml --release``
     - ``SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``, with ``lock``, ``levels`` and ``record`` (17 of 17
       figures within their bounds) among the passes; DRC took 91 minutes

The release runs read the same build, each with a folder of its own, after
the record run had written the figures that they compare with.
The clone stood beside the project's locked limits, so the lock check ran in
them.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``
     - Pass: every chain of both levels at its length and inversion
   * - ``reset-x``
     - Pass: no control output unknown after reset
   * - ``flat-timing``
     - Pass: setup +27.4 ps at SS and hold +2.3 ps at FF
   * - ``clock-arrival``
     - Pass: slices -20.9 to +4.1 ps from the top's mean over SS, TT and FF
   * - ``lockup-latches``
     - Pass: every latch drives scan inputs alone
   * - ``final-cells``
     - Pass: no withdrawn cell, SLVT 3.5% and 7.3%
   * - ``utilization``
     - Pass: the slice at 53% at the floorplan

Views
-----

``make handoff`` wrote into ``build/handoff``, for each level: the abstract
LEF (slice 263 signal pins on M4 and M5 and its supply on M6; top 529 signal
pins and its supply on M9), Liberty at SS, TT and FF, the netlist for timing
and the one for LVS, SPEF at each corner from the kit's single set of
extraction rules, and the SDC of each mode at each corner, with
``manifest.csv`` listing each file, its level, view, corner, mode, size and
commit.

Not run
-------

* DRC outside the sign-off command's draw of windows (48 of 240 in the slice,
  282 of 1,408 at the top).
* Gate-level simulation beyond the sign-off command's own.
