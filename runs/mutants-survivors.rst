Mutant survivors 18 and 110
===========================

``signoff run signoff/mctf.toml --only coverage,mutants`` at commit 2941049 (SAD_ELEMS
= 8): coverage passed 3 of 3 items, mutants passed 2 of 2. Of the drawn mutants 48 were
caught, 2 were proved equivalent and 2 survived. Sign-off's proof of each survivor ran
out of time, so they count as survivors. Each was repeated on all eight runs with its
own command file, and every run passed with the mutant in. The same run at commit
8a6e238 (after the registered reset) gave the same two survivors, the arbiter one now
numbered 18. ``signoff run signoff/mctf.toml --only mutants -j 4`` on the frozen RTL
draws them again as 18 and 110 (435 s)::

   note: survivor 18 (all): rtl/mctf_arbiter.v:77: bit 3 of the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_arb_lvl2.read_access (Yosys's $mux, pin Y, bit 3 of 5)
   note: survivor 110 (control): rtl/mctf_blend_writer.v:166: '(sample_band == DONE) && !full' stuck at 1 in '(sample_band == DONE) && !full && !pending_valid', in the logic of u_blend.u_writer_chroma.finished

Sign-off's own proof of each survivor runs out of time, so it counts both as
survivors. ``make formal`` now proves both equivalent to the original design on every
state that reset reaches, with three links that rest on reading the top level (listed
below). It runs eight tasks in about 2.5 minutes (SymbiYosys, ``smtbmc`` with Yices)::

   formal: blend_l2_quiet rtl, expecting PASS
     SBY 11:51:51 [blend_l2_quiet_rtl] summary: successful proof by k-induction.
   formal: h0c_grant rtl, expecting PASS
     SBY 11:52:08 [h0c_grant_rtl] summary: successful proof by k-induction.
   formal: blend_chroma_finish rtl, expecting PASS
     SBY 11:52:55 [blend_chroma_finish_rtl] summary: successful proof by k-induction.
   formal: 8 passed, 0 failed

``formal/make_mutants.sh`` writes the mutated copies into the work folder, never into
``rtl/``. Both targets are part of ``make test``.

Survivor 18
-----------

The mutant holds bit 3 of ``u_arb_lvl2.read_access`` at 1, so the blend's ``u_lvl2``
read-valid is high in every cycle after reset. Its only reader is the blend's
``u_l2_mux``, which ANDs it with its own three-stage record of granted reads. That
record runs on the blend's gated clock and the arbiter's on the free clock. The two
agree while the blend clock runs, so the mutant can only show if the blend clock stops
with a ``u_lvl2`` read less than three cycles old, and the blend clock then restarts.
Three steps show that this never happens.

Survivor 110
------------

The mutant reduces the chroma writer's ``finished`` to ``!pending_valid``. That term is
read only where the blend sets ``done``, together with the luma writer's and the
synthesis' ``finished``. The proof shows that in every reachable state of the original
blend in which a tile is active and the luma writer and the synthesis have finished,
the chroma writer's ``finished`` equals ``!pending_valid``. The original and the mutant
therefore make the same transition from every reachable state. The claim needs the
chroma writer to move its last word within two cycles of the last sample, which holds
only because the ``u_hist0_c`` port never refuses the blend in two cycles in a row.
``hist_rx`` pauses for a cycle after each of its writes while another client waits.

Proof steps
-----------

The two blend claims share one harness (``formal/blend_tile.sv``). Its invariants tie
the writers, both interpolators, the current band generators, the six expansion
engines and the synthesis planes and their level-two readers to the count of issued
samples, so that k-induction closes at depth 6.

.. table:: Proof steps (``make formal``)

   ==============================  ===============================================  ================================
   task                            claim                                            result
   ==============================  ===============================================  ================================
   ``lvl2_return`` held_high       with the original and the mutated arbiter,       proved, k-induction, 0 s
                                   ``u_l2_mux`` gives the blend the same grants
                                   and read-valids, provided the blend gate is
                                   closed only while ``u_l2_mux`` holds no read
   ``sched_blend_gate`` rtl        the blend gate closes only in the cycle after    proved, k-induction, 1 s
                                   ``done`` or after reset; the blend starts only
                                   while idle; its clock runs only while
                                   ``hist_rx``'s runs
   ``blend_l2_quiet`` rtl          in the cycle after ``done``, ``u_l2_mux`` holds  proved, k-induction, 50 s
                                   no read (survivor 18)
   ``h0c_grant`` rtl               ``hist_rx`` and the ``u_hist0_c`` arbiter        proved, k-induction, 1 s
                                   refuse a waiting blend request in no two
                                   cycles in a row
   ``blend_chroma_finish`` rtl     with a tile active and the luma writer and the   proved, k-induction, 47 s
                                   synthesis finished, the chroma ``finished``
                                   equals ``!pending_valid`` (survivor 110)
   ``blend_l2_quiet`` state        the search of ``level1_done`` below, with the    passes, 16 cycles
   ``blend_chroma_finish`` state   search of ``free_grant`` below, with the good    passes, 16 cycles
                                   input
   ``blend_chroma_finish`` cover   issue, result, chroma write grant and            all four reached within 29
                                   ``u_lvl2`` read are reached from reset           cycles
   ==============================  ===============================================  ================================

Each step fails on a bad input (``make formal-selftest``, 9 of 9 fail as expected, 33
s). The ``level1_done`` and ``free_grant`` searches start from any six cycles that meet
the invariants. Their ``state`` tasks run the same search with the good input and pass,
so the failures come from the bad inputs alone.

.. table:: Bad inputs (``make formal-selftest``)

   ==================================  ===================================================  ==================
   task                                input                                                result
   ==================================  ===================================================  ==================
   ``lvl2_return`` held_low            the same arbiter bit stuck at 0                      fails at step 29
   ``lvl2_return`` free_gate           survivor 18 with the gate free to close at any time  fails at step 29
   ``sched_blend_gate`` early_finish   scheduler that marks the blend finished when level   fails at step 25
                                       1 is written
   ``sched_blend_gate`` early_start    scheduler that starts the blend again while it runs  fails at step 21
   ``blend_l2_quiet`` early_done       blend that reports done one cycle after its start    fails at step 4
   ``blend_l2_quiet`` level1_done      blend that reports done once the writers reach       fails at step 7
                                       level 1 (a synthesis ``u_lvl2`` read is granted in
                                       the done cycle)
   ``h0c_grant`` no_pause              ``hist_rx`` not told that the blend waits            fails at step 51
   ``blend_chroma_finish`` early_done  blend that reports done one cycle after its start    fails at step 4
   ``blend_chroma_finish`` free_grant  ``u_hist0_c`` grant free (the chroma writer's last   fails at step 9
                                       word is refused four cycles running)
   ==================================  ===================================================  ==================

What rests on reading
---------------------

* The blend tasks run the blend on a free-running clock, with every grant and read
  return free. The unit gate only removes edges, so the states at the blend's enabled
  edges are a run of that model. This step is argued, not proved.
* The reset registers (units on the registered copy, the synthesis port registers on
  the raw reset) and the ``u_hist0_c`` wiring (the blend is the arbiter's client 1, and
  ``hist_rx`` is told that a client waits when the blend or ``hist_tx`` asks) were read
  from ``rtl/mctf.v``. The scheduler harness's copy of the blend's ``active`` register
  was compared with ``rtl/mctf_blend.v`` by reading.
* ``scan_en`` is held at 0, as sign-off holds it in ``func``. ``h0c_grant`` uses
  SAD_ELEMS = 8.
* Only the mutants as drawn are covered. The same edit in the luma writer is not.

Earlier attempts
----------------

Before these invariants the blend step of survivor 18 was undecided. ABC's PDR on the
blend (836 latches in the cone of the claim) ran 30 minutes without a result, and
ABC's ``scorr`` followed by PDR and ABC's ``dprove`` each stopped at 1,100 seconds.
Survivor 110 had no proof. An earlier probe in a scratch copy of the RTL found the
blend's last ``u_lvl2`` read of a tile at least 600 cycles before its done pulse, and
the chroma writer finished at most three cycles after the last level-0 sample, in all
eight bench runs.

Result
------

.. table:: Survivors before and after

   ========  ==========================================  ==========================================
   survivor  before                                      after
   ========  ==========================================  ==========================================
   18        two of three proof steps proved, the blend  proved equivalent on every reachable
             step undecided                              state (``make formal``), with the links
                                                         above argued by reading
   110       reasoning and a bench probe only            proved equivalent the same way
   ========  ==========================================  ==========================================

The bench is unchanged, and sign-off's ``mutants`` check still counts both as
survivors, because its own proof of each runs out of time.
