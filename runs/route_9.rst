Route 9: scheduler fix and the top's output hold buffers
========================================================

Runs ``route_8`` and ``route_9`` take both levels from synthesis to GDS on
the scheduler of commit ``5ca17ce``, which no longer passes over a waiting
flow and decides a visit's second frame four cycles after its first (see the
egress unit test's record of the faults).
The slice is the same in both runs (its DEF is identical).

Setup on the top's modulator outputs
------------------------------------

In ``route_8`` the routed top missed setup at SS by 13.7 ps on seven
modulator outputs of slice 2.
Each path ran from the slice's pin through five hold buffers to the port
buffer, and had 144.5 ps of hold slack at FF.

.. code-block:: text

   mod2_data[33] (output)  required 1019.0  arrival 1028.2  slack -9.2 (VIOLATED)
   hold slack at FF: 144.5 ps, through hold14054 hold14055 hold14056 hold16380 hold17720

The clock tree stage adds these buffers on placement estimates, with 15 ps of
margin.
The router's repair on the extracted top undid all three of its rounds,
since none of them gained.
The routing stage of the top now takes hold buffers off every output whose
setup slack is under 10 ps, as many as keep 30 ps of hold at FF, removes
them, and routes the changed nets again.
In ``route_9`` that took 348 buffers off, and the top's flow ends with no
negative setup slack and +10.7 ps of hold.

.. list-table::
   :header-rows: 1

   * - Run
     - Top setup at SS, flow's end
     - Top hold at FF, flow's end
     - Cells, top final
   * - ``route_8``
     - -13.7 ps (TNS -95.9 ps)
     - +10.7 ps
     - 38,882
   * - ``route_9``
     - 0.0 ps, a lockup latch borrowing
     - +10.7 ps
     - 38,534

Sign-off's own figures on ``route_9`` are in ``runs/signoff.csv`` and the
README.
