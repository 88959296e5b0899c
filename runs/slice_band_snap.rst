Slice macro band off its keep-outs
==================================

The first placement of the slice (run ``place_1``) failed the floorplan
check on all four pin channels:

.. code-block:: text

   check_floorplan: dpe_slice: FAIL channel at x 17.8: 0 rows, 0 cells, 0 soft mouths
   check_floorplan: dpe_slice: FAIL channel at x 47.9: 0 rows, 0 cells, 0 soft mouths

Cause
-----

The floorplan put the band's lower edge on the nearest row boundary,
73.980 um, and drew the channel mouths' soft blockages from that figure.
The macros themselves landed at 74.016 um, because their placement snaps them
to the M4 track grid (0.048 um), and 73.980 is not on it.
The mouths' blockages then ended 36 nm short of the band, and the check no
longer found them at the channels.
Rows and cells were still kept out of the channels.

Fix
---

The band's lower edge now snaps to 2.16 um, which is a whole number of rows
(8) and of M4 tracks (45), so the macros stay exactly where the keep-outs
expect them.
The top's classifier ways snap the same way.

.. list-table::
   :header-rows: 1

   * - Run
     - Band lower edge (um)
     - Soft mouths found
     - Utilization at the floorplan
   * - ``place_1``
     - 74.016 (asked 73.980)
     - 0 of 8
     - 53.0%
   * - ``place_2``
     - 64.800
     - 8 of 8
     - 52.9%
