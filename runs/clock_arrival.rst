Clock arrival between the levels
================================

The plan asks that the top's tree deliver ``clk`` to each slice's pin early by
the slice's own insertion delay, so that the slices' registers and the top's
registers share one mean arrival (design review R10).
The own check ``clock-arrival`` compares each slice's mean register arrival
with the top's, flat across both levels, against 30 ps at SS, TT and FF.

Cause
-----

Run ``route_10`` rebuilt ``route_9`` on this machine with the same inputs and
gave the same layout.
Its slices were clocked 31 to 48 ps before the top's mean at SS:

.. code-block:: text

   clock_arrival: dpe_top SS func: dpe_top: insertion 491.4 ps over 7446 registers, 79 port registers with skew 20.9 ps
   clock_arrival: dpe_top SS func: u_slice3: insertion 443.5 ps over 11668 registers, ... offset from the top -47.9 ps (limit 30): FAIL

The tree builder does take each slice's insertion from its view: it reports a
skew of 22 ps for the tree once the slices' insertion is counted, and 292 ps
without it.
It reads that insertion from the view's clock tree path, which is 215.6 to
220.5 ps at SS, while the slice's registers have a mean arrival of 246.4 ps
behind an ideal clock edge, so the path falls 26 ps short of their mean.
The top's registers then came out later than the tree builder's own figures
put them, the gated ones most: its report gives latencies of 214 to 507 ps,
the timer 520 ps for the top's mean on the same estimates.
How the builder weighs a slice sink against the registers was read from these
figures only, not from the tool.
The slice pins are the farthest sinks of the top's tree and were already
within 15 ps of its shortest latency, so the tree could not give them less.

Fix
---

The slice's views now record the mean clock arrival of the slice's registers
at each corner, measured with the routed parasitics when the views are
written (``dpe_slice_ss.insertion``, 246.4 ps).
After the tree is built, the top's clock tree stage times each slice's pin at
SS and inserts pads (``BUFx12f_ASAP7_75t_L``, about 21 ps each at SS) ahead
of it until the slice's registers, pin arrival plus that mean, come within
half a pad of 16 ps before the top's mean.
The 16 ps allow for what the slices gained against the top's registers from
the placement estimate to the extracted layout, 4 to 19 ps over the runs
below.
A first try with ``BUFx4_ASAP7_75t_L`` pads (40 ps each) overshot, since one
pad left the slices 19 to 25 ps late (``route_11``).

Results
-------

Offsets are the slice's mean register arrival less the top's, from the
clock-arrival check (positive: the slice is later).

.. list-table::
   :header-rows: 1

   * - Run
     - Pads a slice
     - SS
     - TT
     - FF
     - Top insertion at SS
   * - ``route_10``
     - none
     - -30.9 to -47.9 ps, fails
     - -24.4 to -33.7 ps, fails
     - -16.9 to -25.3 ps
     - 491.4 ps
   * - ``route_11``
     - one ``BUFx4``
     - +18.9 to +25.4 ps
     - +17.0 to +21.3 ps
     - +14.3 to +19.6 ps
     - 472.2 ps
   * - ``route_12``
     - two ``BUFx12f``
     - -14.0 to -16.7 ps
     - -5.6 to -10.7 ps
     - -0.1 to -7.0 ps
     - 511.4 ps
   * - ``route_14``
     - two ``BUFx12f``
     - -10.3 to -20.9 ps
     - -1.0 to -14.2 ps
     - -10.4 to +4.1 ps
     - 516.7 ps

The port registers of each level keep their own skew: 8.4 ps in each slice
and 15.0 ps at the top at SS in ``route_14``.
The top's insertion moved by up to 45 ps from run to run (472 to 517 ps at
SS) with the placement of its gated registers, against 491 ps in ``route_9``.
The final run builds the layout of ``route_14`` again; its figures are in its
own record and in the README.

Not done: the tree builder still balances against the view's clock tree path,
and the pads correct its result afterwards.
The pad count is decided at SS alone, and the other corners follow from it.
