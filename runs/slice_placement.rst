Slice placement
===============

The slice was floorplanned and placed at full size (``make place-mlse_slice``,
4 threads): floorplan 67 s, placement with repair 113 s.

The plan's first outline of 125 x 92 um holds the 4,800 um2 of cells that
30,000 cells need. With 70,308 cells (9,150 um2 with scan flops) the outline
was widened to 215 x 92 um, keeping the height of the SRAM column (three
SRAMs of 28 um with halos) and the pin edges. The SRAM column stands at the
centre, engine 0's three SRAMs facing west and engine 1's mirrored to face
east, window buffers on top.

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan
     - Placed
   * - core area (um2)
     - 19,077
     - 19,077
   * - utilization
     - 55.3 %
     - 55.5 %
   * - WNS (ps)
     - -832 (before repair)
     - +5.2
   * - TNS (ps)
     - -61,231
     - 0.0
   * - SLVT share
     - 21.4 %
     - 21.3 %

The worst placed paths run from the filtered symbol register into the
distance registers of the branch-metric array::

    5.2  u_branch_metrics.g_point[0].u_axis_q.z[2] -> u_branch_metrics.distance_q[5]   (engine 1)
    9.8  u_branch_metrics.g_point[0].u_axis_q.z[2] -> u_branch_metrics.distance_q[157] (engine 0)

The filtered symbol fans out to 32 distance units in each engine, so this
stage carries the largest load of the datapath.

Second run. The cluster's placement showed the slice's timing view asking
390 to 585 ps of setup on its strobe pins, which fanned straight into both
engines. The slice now registers every input at its pins (73,260 cells
synthesized) and the top issues the output slot one cycle earlier. Placed
again with the same outline:

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Inputs registered
   * - cells
     - 70,642
     - 73,596
   * - utilization
     - 55.5 %
     - 57.4 %
   * - WNS (ps)
     - +5.2
     - -0.7
   * - TNS (ps)
     - 0.0
     - -0.7
   * - worst setup of a strobe pin in the slow view (ps)
     - 585 (``seq_slot``)
     - 287 (``sym_valid``)

The worst path is still the filtered symbol into the distance registers
(-0.7 ps, engine 0). The input registers are placed near their loads rather
than at the pins, which leaves up to 287 ps of setup at a pin.

Early sign-off on this database (``signoff run --early``) passes lock,
placement taps, sdc, constrained and exceptions in both modes.

Not run: clock tree, routing, extraction, hold.
