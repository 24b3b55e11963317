First complete sign-off run
===========================

``signoff run signoff/mctf.toml -j 8 --record --out build/signoff-full`` ran on the
final database, GDS and netlist of the frozen RTL (commit 407dbeb) built by the flow of
commit e9028c8, with every check, both modes (``func``, ``shift``) and the SS, TT and FF
corners. It took 47 minutes and 14 GB at most. Its figures are in ``runs/signoff.csv``.

Verdict and failing items::

   FAIL  routing      4 of 7 items passed, 2815 s
           fail rules/Metal_Spacing/M3: 4 in .../routing/violations.txt: VSS and net1220 at 262.053 20.004 um, ...
           fail rules/Short/M3: 1 in .../routing/violations.txt: VSS and net1635 at 199.989 39.420 um
   FAIL  lvs          6 of 7 items passed, 593 s
           fail shorts: 1 shorts: VSS to net1635
   FAIL  slack        29 of 36 items passed, 528 s
           fail setup/func/SS: -0.03157 ns (at least 0), u_blend.u_interp_luma.u_reader.total[0]$_SDFFE_PN0P_/QN
                to lvl2_wdata[24]$_DFFE_PP_/D; 72 of 47626 endpoints miss, by 0.6416 ns in all
           fail hold/func/SS: -0.032509 ns (at least 0), scan_in[15] to
                u_blend.u_synthesis.u_chroma.u_fine_expand.row1[97]$_DFFE_PP_/SI; 15 of 47626 endpoints miss
           fail hold/func/FF: -0.017285 ns (at least 0), scan_in[15] to ...row1[97]$_DFFE_PP_/SI; 124 of 47626 endpoints miss
   FAIL  electrical   7 of 13 items passed, 523 s
           fail slew/func/SS: 130 pins over; worst _140657_/A2 0.369 ns (at most 0.32)
   OPEN  rtl          4 of 6 items passed, 2797 s
           fail outputs: 1 of 300 outputs differ from the RTL: m_hist_tuser[3]
           fail registers: 5920 of 23254 registers' next states differ from the RTL
   SIGNOFF FAIL mctf (not signed off): 23 passed; failed: routing, lvs, slack, electrical; open: rtl;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold fails the same way in both modes and at TT (-20.7 ps, 43 endpoints). Setup passes
at TT (+129.6 ps) and FF, and in ``shift`` everywhere.

Passing checks with figures or notes worth keeping::

   PASS  ir           drop/VDD 0.18159 % (at most 3), 1.14 mV; drop/VSS 0.17032 %
   PASS  power        51.4 mW on the run test=workload, mode func, corner SS
   PASS  drc          note: the deck ran on 100 of the die's 496 windows; --seed draws others
                      note: 180255 markers lie in 21 rules that stock blocks break too, and are not judged
   PASS  gatesim      16 of 16 items passed
   PASS  equiv        6 of 6 items passed (compared only with scan_en = 0)
   figures: die_area_um2=46769 core_area_um2=44813 cell_area_um2=18886 wire_length_um=7.4475e+05

The four failing checks are listed in ``signoff/pending`` with their figures. Slack and
slew moved after detailed routing: global routing and repair had left setup -2.7 ps and
hold +2.8 ps on estimated parasitics. The flow's own extraction after fill reads setup
-31.6 ps and hold -36.4 ps (``final.rpt``), close to sign-off. An ECO round of repair on
the extracted parasitics, with the five router markers rerouted, has not been run.

The DRC deck ran on a sample of the die's windows, as the note says; a run with other
windows (``--seed``) has not been made.
