Tracker ready path at placement
===============================

The first placement (run P1) missed the period by 37.9 ps at the slow
corner. The three failing endpoints all started at ``u_trk0.room`` and
ended at ``u_trk2.ready[31]``, ``[29]`` and ``[25]``:

.. code-block:: text

   startpoint  u_trk0.room
   endpoint    u_trk2.ready[31]
   depth       21 gates and 2 buffers
   logic       675 ps
   wire        291 ps over a 295 um route for a 55 um distance
   slack       -37.9 ps

Synthesis showed the same family of paths from the port registers
(``u_ing0.port_beat1`` to ``u_trk1.ready[23]``, -61 ps before repair).

Cause
-----

The enqueue unit's rotating-priority choice decides which tracker entry is
written. That choice selected, entry by entry, between the new row and the
old row, and only then did the 32-bit zero test that makes ``ready``
begin. The same late select also fed the free-entry priority encoder
behind ``index`` and ``room``.

Fix
---

The tracker now computes both outcomes before the select arrives: the
zero test of the new row (independent of which entry is written), the
zero test of every kept row, and the lowest free entry with and without
the current one taken. The enqueue select then only steers a final AND-OR
and a two-way mux. The commit is c651a4d. The bench passed unchanged on
it.

============================  ===========  ===========
Figure                        P1           P2
============================  ===========  ===========
setup WNS at SS (ps)          -37.9        +76.7
setup TNS (ps)                -47.8        0
failing endpoints             3            0
placed cells                  48,837       51,797
============================  ===========  ===========

The cell count rose by about 2,960. Part of that is the duplicated zero
tests and encoders, and part came from other RTL changes between the two
runs (the read queues stopped storing beats). Nothing failed in P2. Hold
was not repaired at this stage.
