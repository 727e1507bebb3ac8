Areas of layout R11 for the repeater estimate
=============================================

The bus plan of release 1.1 places its units in words, not in boxes. The
boxes below take each unit that it places by a coordinate or by a placed
object: ingresses in their channel's station box, trackers below it down
to the top of the select fences (y 52.7 um), and the packer under the
flit register down to 2 um above the upper queue macros (y 61.12 um in
the floorplan). The queues, head buffers and arbiter lie "west of the
queue column" without a bound, and the ring node is not placed at all,
so their cells are walked as logic.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Area
     - Cells
     - Box (um)
   * - ingress 0
     - u_ing0.*
     - 6.0 84.69 43.2 120.69
   * - ingress 1
     - u_ing1.*
     - 43.3 84.69 80.5 120.69
   * - ingress 2
     - u_ing2.*
     - 80.6 84.69 117.8 120.69
   * - ingress 3
     - u_ing3.*
     - 117.9 84.69 155.1 120.69
   * - tracker 0
     - u_trk0.*
     - 6.0 52.7 43.2 84.69
   * - tracker 1
     - u_trk1.*
     - 43.3 52.7 80.5 84.69
   * - tracker 2
     - u_trk2.*
     - 80.6 52.7 117.8 84.69
   * - tracker 3
     - u_trk3.*
     - 117.9 52.7 155.1 84.69
   * - packer and data buffer
     - u_pack.*
     - 156.1 63.12 210.9 84.69
