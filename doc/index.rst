iarb documents
==============

iarb is the CXL.mem ingress arbiter of one x8 root port, in ASAP7 at
1 GHz.

- `Specification <spec.html>`_: function, units and pipeline, derived
  sizes and margins, clocks and resets, ring and crossings, memories,
  floorplan, power grid, clocking and scan.
- `Interface <interface.html>`_: ports, transfers, order, credits, flits,
  ring registers, quiesce, resets and revisions.
- `Bus plan <bus_plan.html>`_: route, layers, repeaters and wire share of
  every bus wider than 64 bits.
- `Speed grade <speed_grade.html>`_: release 2.0's layout at 1 GHz, the
  plan for each group of failing paths, the threshold voltage step and
  the grid.
- `Power recovery <power_recovery.html>`_: where the 1 GHz grade's power
  goes, the activity behind it, the measures weighed and the register
  files' clock gates.
- `Protocol models <protocol_models.html>`_: model checking of the
  ordering protocol and the tracker pipeline.
- `Design review <design_review.html>`_: findings, fixes and the runs
  that cover them.
- `Spare cells <spare_cells.html>`_: spare-cell islands, the metal-only
  ECO stage, its base-layer check and its trial.
- `Release 1.2 ECO <eco_quiesce.html>`_: the quiesce change, its mapping
  onto the spares of layout R11 and its review.
- `Integration <integration.html>`_: pins, clocks and resets, supply,
  spare cells and hand-off views.
- `Release <release.html>`_: releases 1.2, 1.1 and 1.0, their changes,
  hand-off, sign-off runs and known weaknesses.
