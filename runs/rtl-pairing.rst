Register pairing in the rtl check
=================================

The first complete sign-off run left the ``rtl`` check open: 5,920 of 23,254
registers and the output ``m_hist_tuser[3]`` were not proved equal to the RTL, and 405
RTL registers and 240 netlist registers found no partner. ``equiv`` (synthesized
against final netlist) passed, so the difference arose in synthesis. Each synthesis
variant below was taken through ``flow/floorplan.tcl`` (which swaps in the scan
flip-flops) and judged by ``signoff run signoff/mctf.toml -j 4 --only rtl`` on that
floorplan database, which took 12 to 13 minutes a run.

Causes
------

State machine recoding was the main cause. Synthesis recoded all seven state
machines to one-hot, and two of them (the interpolators' ``state`` and
``u_hist_rx.word_mem``) did not pair, which left every register downstream of them
unproved. With ``synth -nofsm`` the failing registers fell from 5,920 to 4. Putting
the recoding back, with every other change kept, brought the failure back (5,504
registers, ``m_hist_tuser[3]``, 351 and 176 registers without partner).

The 26 flip-flops without a name were read-address registers of small register-file
FIFOs (interpolator and Laplacian queues, ``u_result``, ``u_hist_rx.queue`` and two
expanders of the synthesis planes). The memory pass had moved them into the read
ports, and memory mapping rebuilt them without names. ``synth -nordff`` keeps them as
the RTL's registers.

The last four failing registers (``m_hist_tdata`` bits 51, 53, 64 and 66) came from
registers without reset that are only ever loaded with a one (``w0_origin``,
``w1_origin`` and ``w2_origin`` bits). Mapping replaced them by constants, and the
check cannot pair a register with a constant. Giving every flip-flop a start value of
zero while it is mapped, and removing the start values before the names are settled,
keeps them. ``-keepdc`` on every mapping pass would have done the same for 2,500 more
cells.

Equal flip-flops that synthesis merges (148, 92 of them in ``u_hist_tx.wb_origin``)
were paired by the check and need no change.

Result
------

.. table:: Synthesis variants (``synth_stat.rpt``) and the rtl check on the floorplan database

   ==========================================  ========  ==========  ==========  ==========================
   variant                                     cells     flip-flops  area (um2)  rtl check
   ==========================================  ========  ==========  ==========  ==========================
   before (commit f7a4d3e)                     109,594   23,226      14,777.0    open, 5,920 registers
   ``-nofsm -nordff``                          108,649   23,192      14,682.0    4 registers fail
   ``-nofsm -nordff``, zero start values       108,455   23,195      14,658.4    pass (two runs)
   the same with recoding                      108,311   23,203      14,654.7    open, 5,504 registers
   ==========================================  ========  ==========  ==========  ==========================

The chosen variant is the third row, now in ``flow/synth.tcl``. Its check items::

   outputs: 300 of 300 outputs proved equal to the RTL
   registers: 23570 of 23638 registers' next states proved equal to the RTL
   random: 0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 68 of 71393 compare points rest on 20000 random cycles

Twenty RTL registers are never read and synthesis removes them, so the check lists
them as present only in the RTL without failing: bits 12, 25, 38 and 51 of
``u_band0.queue`` and ``u_band1.queue``, and ``last_first``, ``last_second`` and
``first_buffer[1:0]`` in the four expanders of the synthesis planes. ``signoff run
--only design,size`` passed on the new netlist.

Not run on this netlist: the flow after the floorplan, and with it timing, ``equiv``
and ``gatesim``. The state machines are now binary coded, which may change their
timing a little. The core at 54% shrinks from 556 to 554 rows.
