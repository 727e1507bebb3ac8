Mutant draws
============

Sign-off's mutants check was run with three draws, before and after the
bench changes of commits 50e7624 to ad4c790, one draw at a time from the
repository's root:

.. code-block:: text

   signoff run signoff/iarb.toml --only mutants -j 4 --out build/mut3/seed0
   signoff run signoff/iarb.toml --only mutants -j 4 --seed 2 --out build/mut3/seed2
   signoff run signoff/iarb.toml --only mutants -j 4 --seed 3 --out build/mut3/seed3

The default draw was caught in full both times. The draws with seeds 2
and 3 left six and seven survivors, and seed 3 failed the bar of the
first set (80% against 85%). Nine of the thirteen are now caught by the
fill, age and ring runs, as rows MS-2 to MS-14 of the design review
describe. The other four change no output, and each has a formal proof in
tb/proofs.py. ``make bench-mutants`` builds all thirteen as mutated copies
under build/mut3, shows that the nine fail a run and the four pass every
run, and runs the proofs, each beside a broken copy that must fail.

========= ========== ========== ========== ========== ======= =======
Draw      First set  First set  Control    Control    Check   Check
          before     after      before     after      before  after
========= ========== ========== ========== ========== ======= =======
default   30 of 30   30 of 30   20 of 20   20 of 20   203 s   262 s
seed 2    26 of 30   28 of 30   18 of 20   20 of 20   280 s   186 s
seed 3    24 of 30   29 of 30   19 of 20   19 of 20   273 s   240 s
========= ========== ========== ========== ========== ======= =======

With seed 2 sign-off proved one more mutant equivalent and drew another
in its place, before and after. The check times are those that sign-off
printed; each whole command took 3 to 5 minutes.

Survivors
---------

======= ====== ========================================= =================
Draw    Number Mutant                                    After
======= ====== ========================================= =================
seed 2  11     queue 3 head slot 0 on the inverted clock survives, proved
seed 2  18     channel 0 loads a read's beat from skid   survives, proved
seed 2  28     tracker 0 row 25 overlooks entry 4        caught, fill
seed 2  30     tracker 0 row 5 forgets entry 0           caught, fill
seed 2  93     tracker 2 entry 28 fence bit reloaded     caught, fill
seed 2  101    tracker 0 entry 14 fence bit reloaded     caught, fill
seed 3  3      queue 3 hold-off term at 2,039 lost       caught, age
seed 3  4      queue 0 head slot 2 on the inverted clock survives, proved
seed 3  8      line 33 taken with line 41                caught, fill
seed 3  16     tracker 3 row 6 sees entry 18 late        caught, fill
seed 3  20     status toggle flips in every cycle        caught, ring
seed 3  21     tracker 3 overlooks a fence in entry 16   caught, fill
seed 3  96     packer slot 2 not clocked in reset        survives, proved
======= ====== ========================================= =================

The last lines of the draws after the changes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 186 s
           note: survivor 11 (all): rtl/iarb_clock_gate.sv:8: u_pack.g_buffer[0].u_cg.clk inverted at pin CLK of u_q3.g_buffer[0].u_cg.u_icg
           note: survivor 18 (all): rtl/iarb_ingress.sv:55: 'skid_beat1 || skid_hdr[0]' stuck at 1 in 'skid_valid ? skid_beat1 || skid_hdr[0] : beat_in', in the logic of u_ing0.port_data_load
   PASS  mutants      2 of 2 items passed, 240 s
           note: survivor 4 (all): rtl/iarb_clock_gate.sv:8: u_pack.g_buffer[0].u_cg.clk inverted at pin CLK of u_q0.g_buffer[2].u_cg.u_icg
           note: survivor 96 (control): rtl/iarb_packer.sv:122: '!rst_n' stuck at 0, in the logic of u_pack.g_buffer[2].u_cg.enable

The free list's fault was also tried in all its forms. A copy of the pool
that takes the line and the stuck bit from plusargs ran the fill run for
each of the 448 lines and bits where a compare bit stuck at 0 marks a
lower line as taken, and every one failed.

Bench time
----------

The fill run grew from 5,500 to 79,300 cycles with the tracker pairs, the
fence entries and the line ladder, and the other runs kept their length.
The bench check of sign-off (``--only bench``) gave a simulation time of
3.98 s for all twelve runs, against 2.62 s before and the 40 s limit, with
1.27 s in the fill run. ``make bench`` took 8.6 s with the build, its runs
0.10 to 0.98 s each. ``make bench-mutants`` took 5 minutes.

The gate-level runs of sign-off were not repeated. They run the fill run
too, so they will take longer than the 496 s of run S6.
