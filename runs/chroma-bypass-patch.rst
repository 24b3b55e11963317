Chroma bypass patch
===================

Release 1.2 adds chroma bypass (register 0x02 bit 2) as patches in ``eco/chroma_bypass/``
that make applies to a copy of the sources (``doc/bench.rst``, Chroma bypass runs). The
runs below judge the patched RTL, model and bench of commit d7182ac. They were made in
the working clone on 23 December 2026, beside other jobs on the same machine, and in a
clean clone for the CI rehearsal. The ECO database did not exist yet, so nothing here
judges a layout.

Patched RTL
-----------

``rtl.patch`` adds one flip-flop to the address-0x02 register in ``mctf_ingest`` and
carries it in ``cfg_w[320]``. ``mctf_sched`` widens the three stage copies (``cfg_i``,
``cfg_m``, ``cfg_blend``) to 321 bits. ``mctf_blend`` gives the chroma lane the
passthrough ``passthrough | cfg[320]`` and leaves the luma lane as it was.
``make eco1-synth`` ran the release 1.1 ``flow/synth.tcl`` on the patched RTL.

.. table:: Synthesis of the patched RTL (``build/eco1/synth/synth_stat.rpt``)

   ===================  ============================  =======================
   figure               release 1.1 (``synth.v``)     patched RTL
   ===================  ============================  =======================
   mapped cells         108,455                       108,497
   cell area (um2)      14,658.35                     14,681.35
   flip-flops           23,195                        23,199
   register gates       416 ICGx1 (L) and 12 (R)      the same
   ===================  ============================  =======================

The four new flip-flops keep their RTL names: ``u_ingest.chroma_bypass``,
``u_sched.cfg_i[320]``, ``u_sched.cfg_m[320]`` and ``cfg_b[320]`` (the BLEND copy,
named after the port that it drives). ``synth_check.rpt`` reports no problem. The
release 1.1 figures are from the release build's synthesis report.

Bench, coverage and mutants
---------------------------

``signoff run signoff/mctf_eco1.toml --only lock,design,bench`` passed every item:
``lock`` 1 of 1, ``design`` 14 of 14 and ``bench`` 14 of 14, with all 11 runs (the
eight of release 1.1 and ``chroma_switch``, ``chroma_ignored`` and ``chroma_reset``)
ending ``BENCH PASS`` in 16 s. The rate figure stayed at 489 output pixels per 1,000
cycles. In ``chroma_reset`` the reset came at cycle 6,343, after tile 0 of the first
segment had left and while tile 1 was going out (4,454 beats out in all, of them 358
of tile 1).

``--only coverage,mutants`` passed too. Coverage reached 99.357% of lines (2,164 of
2,178) and 98.589% of branches (1,258 of 1,276); no line or branch of the patch is
uncovered. The mutant draw caught 29 of 30 over all modules and 19 of 20 in control
logic. The survivors are 18 (``u_arb_lvl2.read_access`` bit 3) and 110 (the chroma
writer's ``finished`` term), the two of release 1.1 that ``make formal`` proves
equivalent (``mutants-survivors.rst``). No mutant of this draw falls in the patch,
so none needed a better test.

A second draw (``--seed 2``), which sign-off does not judge, caught 24 of 30 over all
modules, below the 26 required, and 18 of 20 in control logic. Its eight survivors
are all in release 1.1 logic, among them two unit clock-gate enables (``motion_en``,
``blend_gate_en``), a clock gate's ``SE`` pin and two request counters' top bits. The
same draw on the release 1.1 configuration (``signoff/mctf.toml --only mutants --seed
2``) gave the same 24 and 18 caught and the same eight survivors, so the patch neither adds
nor removes one. None of that draw falls in the patch either.

Self-tests of the new runs
--------------------------

``make eco1-bench-selftest`` builds the patched bench on both RTL versions. On the
patched RTL all three runs pass. On the release 1.1 RTL, which ignores bit 2,
``chroma_switch`` and ``chroma_reset`` fail on the first tile with chroma bypass, and
``chroma_ignored`` passes, as it must::

   release +test=chroma_switch: BENCH FAIL m_pix beat 17408 of segment 0 (tile 17, row 0, column 0):
     expected tdata 0173037d tuser 00 tlast 0, got 016e037d 00 0 (cycle 39911)
   release +test=chroma_reset: BENCH FAIL m_pix beat 0 of segment 0 (tile 0, row 0, column 0):
     expected tdata 009d0198 tuser 10 tlast 0, got 009a0198 10 0 (cycle 3870)
   release +test=chroma_ignored +seed=5: BENCH PASS

Tile 17 is tile 1 of the second frame, the first with bit 2 set. Luma (bits 9:0) is
the same and chroma (bits 25:16) differs, 0x173 against the filtered 0x16e.

``make eco1-bench-netlist-selftest GATE_NETLIST=build/release-1.1/final.v`` ran the
same two runs on a copy of the release 1.1 final netlist, with cell models from the SS
Liberty (``build/gatelevel/cells.v``). The netlist bench took about 6.5 minutes to
build. ``chroma_switch`` failed on the same beat with the same values, and
``chroma_ignored`` passed.

Model and CI
------------

``make eco1-model-test`` ran 39 model tests (34 of release 1.1 and five for bit 2),
all passing, and compared every vector file, the eight of release 1.1 and the three
new ones, with the patched generator: ``vector check PASS``. The patched model
therefore writes the release 1.1 vectors unchanged. Against the release 1.1 model the
four tests that read bit 2 fail, and the test that bit 2 changes nothing without
filtering passes.

``make eco1-ci`` took 56 s in a clean clone with an empty ``HOME`` (``lock`` was N/A
there, since that clone had no locked limits beside it). The CI rehearsal ran
``.ci/run`` in another clean clone of d7182ac, with the locked limits beside it and an
empty ``HOME``. It ended ``test: 9 passed, 0 failed`` after 1,196 s (19.9 min), and
the ``mctf_eco1`` run in it passed ``lock`` (1 of 1), ``design`` and ``bench``. The
release 1.1 rehearsal of 4b954d3 took 16 min, so the chroma bypass steps keep CI below
25 minutes with all 11 runs.

Not run here
------------

``equiv``, ``frozen``, ``gatesim`` and every layout check of ``mctf_eco1`` need the ECO
database ``build/eco1/flow/final.odb``, which another change builds. ``make
eco1-bench-netlist`` on the ECO netlist was not run for the same reason. ``record``
has no rows for ``mctf_eco1`` yet.
