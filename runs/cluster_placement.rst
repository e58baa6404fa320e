Cluster placement
=================

The cluster was floorplanned and placed on the placed slice's abstract and
slow timing view (``make place-mlse_cluster``, 4 threads): floorplan 160 s,
placement with repair 348 s. The strip is 1,821.2 x 119.0 um (ratio 15.3):
the 30 um west block, eight slices of 215 x 92 um from u_slice0 in the west
to u_slice7 in the east, 10 um channels, a 15 um north stripe and a 12 um
south stripe.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed
   * - core area (um2)
     - 212,167
   * - utilization, slices included
     - 76.9 %
   * - top cells, taps included
     - 27,103
   * - WNS (ps)
     - -1,451.3
   * - TNS (ps)
     - -15,644.6
   * - SLVT share
     - 8.7 %

Of the 20 worst setup paths, 18 start at a ``scan_in`` port or end at a
``scan_out`` port, in the functional mode::

    -1451.3  g_arm[1].data[139]        -> scan_out[15]
    -1102.7  scan_in[14]               -> g_arm[1].g_merge[3].u_merge.outer_dec_data[1]
     -870.2  g_arm[1].g_stage[4].u_broadcast.slot_out -> u_slice7 (seq_slot)

Diagnosis. The chains were stitched by location, so the first and last flops
of a chain can lie up to 1.6 mm from its port on the west edge, and the
limits give every port half a cycle in the functional mode. The ASAP7 scan
flop's SI arc stays timed with ``scan_en`` held at 0, so these paths count.
Each chain has to start and end next to its ports, running east along the
north stripe and back along the south stripe, with no hop longer than a slice
pitch. The third path is a broadcast stage driving a slice pin whose view
asks 585 ps of setup: ``seq_slot`` enters on the north edge and its logic
lies at the south edge of the slice, so the slice needs a register at that
pin. The ``scan_en`` net was also left unbuffered (slew limit misses on every
SE pin).

Second run. Three causes were fixed. Flat synthesis had merged the equal
stages of the two broadcast arms, so one flop drove both ends of the strip;
the top's synthesis now keeps every register of the RTL. The chains are
stitched out along the north stripe and back along the south stripe, with
their ports at the west edge. The slice registers its inputs at the pins
(slice_placement.rst), and the top issues the slot one cycle earlier.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - top cells
     - 27,103
     - 28,145
   * - WNS (ps)
     - -1,451.3
     - -61.2
   * - TNS (ps)
     - -15,644.6
     - -107.8
   * - SLVT share
     - 8.7 %
     - 7.2 %

The two failing endpoints are the synchronous reset from a merge stage into
the fourth broadcast stage of the west arm::

    -61.2  g_arm[0].g_merge[3].u_merge.rst_n -> g_arm[0].g_stage[4].u_broadcast.close_out
    -46.6  g_arm[0].g_merge[3].u_merge.rst_n -> g_arm[0].g_stage[4].u_broadcast.slot_out

The reset pipeline register of one stage resets the broadcast register of the
next, one slice pitch away. The target of -55 ps at placement is missed by
6 ps. The next fix is a reset register beside each broadcast stage.
Not run: clock tree, routing.
