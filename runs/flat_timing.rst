Flat timing across both levels
==============================

The own check ``flat-timing`` times the routed top with the routed slice under
each of its four instances, both levels' parasitics read, in both modes at SS
and FF.
The sign-off command times the top with the slice's views, so the flat check
sees what the views leave out.

Misses and their causes
-----------------------

``route_10``, the rebuild of ``route_9``, missed in two places:

.. code-block:: text

   flat_timing: dpe_top SS func: setup -20.4 ps, hold 34.0 ps
   flat_timing: dpe_top FF func: setup 193.8 ps, hold -1.4 ps

* Setup on slice 3's modulator outputs (``mod3_data[30]``), whose path from
  the slice pin to the port ran through six hold buffers (340 ps at SS).
  The hold buffers came from the slices' early clocks and from the top's
  hold repair on global routes, and the routed top did not need them: the
  path kept 142.6 ps of hold at FF.
  The clock arrival and hold buffer records give the causes and their fixes.
* Hold on ``ingress_data[10]`` at FF.
  Port delays count from the mean clock arrival at the registers, which flat
  timing takes over both levels.
  Four slices' registers outnumber the top's six to one, so the slices' early
  clocks drew the flat mean 30 ps earlier than the top's own, and an input
  that met hold at the top alone missed it flat.
  It closed with the clocks (``route_11``: +3.4 ps).

The next run, ``route_11``, had balanced clocks and a new miss:

.. code-block:: text

   flat_timing: dpe_top SS func: setup -22.7 ps, hold 26.6 ps
   Startpoint: rst_n (input port clocked by clk)
   Endpoint: u_slice0/u_reset_sync.first$_DFF_P_
      1111.00 1111.00   max_delay
       -53.51 1057.49   library setup time
               -22.65   slack (VIOLATED)

The core reset is bounded to one period from the port to the first stage of
each synchronizer, ignoring clock latency.
Through a slice's view that bound also takes credit for the slice's own clock
insertion, which the view counts into the reset pin's setup: on ``route_10``
the top alone read 270.0 ps of slack on this path and flat timing 88.3 ps.
The top's repair saw no need to speed the reset's wire to slice 0, 470 um
from its pin, and in ``route_11`` the path came out 123 ps slower.

Fix
---

The layout flow bounds the reset into the slice pins at 880 ps, in the
functional mode, on top of the constraint.
The first stage inside a slice needs 152 ps behind the pin (pin buffer 98
ps, setup 54 ps), which leaves 959 ps to the pin, and the top alone adds the
view's 57 ps to any bound at the pin, so 900 ps matches the flat path and 880
ps keeps 20 ps in hand.
Sign-off reads the constraints unchanged.
The clock and hold fixes of the other records close the two misses of
``route_10``.

The top's share of a modulator output
-------------------------------------

The slice is constrained with 600 ps outside its modulator outputs, which
leaves the top 100 ps for its port buffer and wire.
On ``route_12`` the routed top took up to 115.6 ps (``mod3_data[2]``),
because area recovery had shrunk that port buffer to ``HB1xp67`` and a hold
buffer stood behind it.
The top's output port buffers are now kept as built, and the routing stage
takes hold buffers off an output whose share passes 100 ps, as it does for
one short of setup, as far as hold keeps 30 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, SS, func
     - Hold, FF, func
     - Worst setup path
     - Top's share of a modulator output, most
   * - ``route_10``
     - -20.4 ps
     - -1.4 ps
     - ``u_slice3`` to ``mod3_data[30]``
     - 439.0 ps (six hold buffers)
   * - ``route_11``
     - -22.7 ps
     - +3.4 ps
     - ``rst_n`` to ``u_slice0``'s synchronizer
     - not measured
   * - ``route_12``
     - +24.5 ps
     - +2.5 ps
     - inside the classifier
     - 115.6 ps
   * - ``route_14``
     - +27.4 ps
     - +2.3 ps
     - inside the classifier
     - 88.9 ps (``mod2_last_bytes[2]``)

Shift mode had at least 690 ps of setup and the same hold in every run.

Lockup latch borrowing
----------------------

The top's worst setup at sign-off on ``route_9`` was 0 ps, at a lockup latch:

.. code-block:: text

   Startpoint: u_slice2 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: scan_lockup_1_u_slice3 (negative level-sensitive latch clocked by clk)
    451.48  649.77 v u_slice2/scan_out[1] (dpe_slice)
     0.05  978.16 v scan_lockup_1_u_slice3/D (DLLx1_ASAP7_75t_R)
    555.50  555.50   clock clk (fall edge)
     17.02  978.16   time borrowed from endpoint
             0.00   slack (MET)

``scan_lockup_1_u_slice3`` is a ``DLLx1_ASAP7_75t_R``, a latch that is
transparent while ``clk`` is low and opens on its falling edge.
It holds the last bit of slice 2's segment of chain 1 for half a cycle, so
that the first register of slice 3's segment, on another branch of the tree,
cannot take the next bit early in shift.
Borrowing is the latch's normal working: data that arrives while it is open
passes through, and the next segment has the rest of the cycle.
In the functional mode the path carries a constant, because each slice
holds its ``scan_out`` low outside shift and the top holds each slice's
``scan_in`` low behind the latch.
The slice's view leaves ``scan_en`` free, so that the top can time these
latches in shift, and so the top alone still times the path in the
functional mode.

The own check ``lockup-latches`` shows that no functional path runs through
a lockup latch: in shift every one of the 20 latches drives scan inputs
alone, and in the functional mode, flat, the 15 latches behind slices have
no timed path and the 5 behind the top's own segments borrow nothing
(``route_12`` and ``route_14``).
The path of ``route_9`` borrowed because four hold buffers stood on it.
With the top's hold repaired as the hold buffer record describes, no path into
a latch is among the worst of the sign-off's setup report on ``route_14``,
whose worst setup is +15.3 ps from ``ingress_data[37]`` to its ingress
register.
