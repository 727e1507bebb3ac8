Reset ECO on release 2.4's layout
=================================

Release 2.5's reset fix changed a few cells of the netlist, and its
layout K5 placed every cell anew. On K5 the detailed route's reroute
rounds left 298 bus nets with wires off their planned layers, 8 repeater
pieces ended over 100 ps, and 117 nets ran more than 40 um over the
macro row (runs/reset_fix.rst). Release 2.6 keeps release 2.5's RTL and
places and routes the fix on release 2.4's layout instead.

Base
----

The flow's stages were set back to release 2.4's (commit c683085: the
global route stage's spread rounds and the repeater stage's 2 um margin,
both added for K1 to K5, are gone) and run on the netlist of the base
sources, a copy of the sources with ``eco/reset_fix/base.patch`` applied,
which takes the reset fix back out. On this machine, at seven threads:

- Synthesis of the base sources gave release 2.4's netlist byte for
  byte (``cmp`` with the netlist of the build of release 2.4 rebuilt
  for runs/reset_fix.rst), in 8 s.
- Every stage's DEF from 1_floorplan to 11_fill matched that build's,
  and 12_repeater_eco.def and .odb matched release 2.4's final.def and
  final.odb (39870b2c..., f1b1d08f..., run S26), in 12 min 18 s for the
  whole flow. Those two checksums are ``eco/reset_fix/base.sha256``, and
  the reset ECO stage runs only on a base that matches them. With one
  digit of the sum file changed, ``make reset_eco
  RESET_ECO_BASE_SUM=...`` stopped with "build/flow/12_repeater_eco.def
  is not the base that ... lists".

Layouts
-------

Each layout is the reset ECO stage (``flow/13_reset_eco.tcl``) on that
base, with the change list of its row. Figures are the stage's own, on
its extraction (setup at the slow corner, hold at both corners, the
changed nets those whose pins changed); bus figures are those of ``make
check_bus_plan_routed`` and ``make check_macro_runs``. Release 2.4's
layout reads setup +67.1 ps and hold +10.1 ps in the repeater ECO
stage's own report, and +73.4 ps and +9.95 ps in sign-off (S26).

===== ==================================== ========= ================= =========== ============ =====================
Run   Change list                          Setup     Hold, changed      Nets off    Other nets   Bus checks
                                           (ps)      nets (ps)          plan        rerouted
===== ==================================== ========= ================= =========== ============ =====================
N1    the fix, output gates behind an OR2  +27.3     +10.5             0           4            not run
N2    the fix, output gates as NOR3        +64.2     +10.5             0           7            4 long bits short;
                                                                                                84 runs up to 63.9 um
N3    N2 and a repeater on each short bit  +64.2     +10.5             5           608          not run
N4    N3 with the new nets' layer ranges   +64.2     +10.5             0           1,643        pass; 83 runs up to
                                                                                                63.9 um
N5    N4 and a NOR2 for u_pack.sent        +64.2     +10.5             0           899          pass; 83 runs up to
                                                                                                63.9 um
N6    N5 and a delay cell on each new      +64.2     +15.6             0           818          pass; 83 runs up to
      scan link                                                                                 63.9 um
===== ==================================== ========= ================= =========== ============ =====================

- N1 put an OR2 of the gate chain's second stage and the synchronized
  reset ahead of the seven output gates. That OR2 stood on the reset's
  own path to req1_ready (rst_n_sync, three buffers, the OR2, the gate,
  the output buffer), which fell from +67.1 to +27.3 ps. It was stopped.
- N2 made each output gate a NOR3 that takes the gate chain's second
  stage as a third input, through one BUFx4 among the gates, so the
  reset's path keeps its stages; the worst path through the changed nets
  is then the gate chain's own to req1_ready, +64.2 ps. The layout keeps
  release 2.4's bus figures exactly: the routed bus plan check fails on
  the 4 long bits that 2.4 left short (header enqueue 106 um, two beat
  slices up to 187 um, pool read-out 94 um; a fifth is within the
  allowance), and 84 nets run over the row, up to 63.9 um.
- N3 also gave each long bit that is short of the spacing's stages a
  BUFx8 halfway along the longest piece of its way (five bits). The
  reroute rounds left the five new nets off their layers after 14
  rounds: the bus layer hook had run before the edits, so the new nets
  had no layer range and the router took M2 and M3.
- N4 runs the hook again after the edits. The rounds took 10, 4, 4, 4, 1
  and 0 bus nets off plan, and moved the wires of 1,643 nets beyond the
  56 whose pins changed. No cell outside the change moved (the stage
  stops otherwise). ``make check_bus_plan_routed`` passes on every rule,
  and 83 nets run over the row, up to 63.9 um. Run S30 (``make signoff
  SIGNOFF_ARGS=--record`` in a fresh clone of 2210a78) rebuilt N4 byte
  for byte (final.def 79cc7026...) and failed sign-off: ``make signoff``
  no longer built the synthesized netlist, which the flow had built
  before and sign-off compares (gatesim, size and equiv could not run),
  and the RTL check found u_pack.sent and u_pool.returned_valid to
  differ. flit_valid's output gate in release 2.4's netlist also fed
  _078055_, the AND2 with flit_ready behind both registers, which take
  the packer's valid under the synchronized reset alone; as a NOR3 the
  gate brought the gate chain into them. S30's other checks passed,
  among them slack (setup +73.9 ps, hold +9.30 ps), clocks, power
  (119.12 mW), drop, DRC, LVS, crossings and frozen. Its worst hold was
  the new scan link from the core's second stage to the flop ahead of
  it. S30 was stopped during its own checks.
- N5 feeds _078055_ from a NOR2 of the gate's two former inputs.
  ``signoff run --only rtl,equiv,gatesim,size,structure,crossings,frozen``
  passed every check on it.
- N6 puts a delay cell (HB1xp67) on each of the three scan links that
  the stage makes. It is release 2.6, built and signed off in run S31.

On N2 and N5 ``make check_reset_cones`` passes, and the stage's chain
report gives 827 flops on chain 14 and 106 on chain 16, where the three
second stages joined (the core's ahead of a flop 1.3 um away, the two in
the ring domain ahead of the status synchronizer's first stage and of
each other).

Sign-off's frozen check
-----------------------

signoff/iarb_fast.toml names the base (build/flow/12_repeater_eco.def)
under ``[frozen]`` and keeps placement, pins, pin order, outline and
ports, with the ten cells that the change list replaces excepted. A trial
on N2 (``signoff run --only frozen``, 2 min) passed placement, pins, pin
order, outline and ports and failed only because the first except list
also named ``FILLER_*``, which matched no change: fill cells are not
counted.

Own equivalence
---------------

``make equivalence_final`` compares the routed netlist with the sources.
It gave no answer three times, each ending in exit 2 (inconclusive, no
relation found between the registers):

- on N2 with the hints of the base's synthesis, 608 s;
- on N2 with the hints of the sources' synthesis, 591 s;
- on N6 with both resets named (rst_n and ring_rst_n at 0 for 4 cycles,
  a job written by hand beside the target's), 2,487 s, its search budget
  spent.

Each time the checker named 126 registers of the reference without a
partner. Sign-off's equiv check (against the sources' netlist) and RTL
check (against the sources) proved N5 and N6; the target is not among
the own checks of ``make signoff``.
