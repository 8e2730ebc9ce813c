Run 34: release 2.1's routed base timed at 833.3 ps
===================================================

Release 3.0 runs ``clk`` at 833.3 ps. Before any change, run 34 timed release 2.1's routed base (run 32, commit ``627e576``) at the new period with no change to the layout: ``flow/trials/endpoint_slacks.tcl`` read the final database and sign-off's SS parasitics of run 32 with the functional constraints of commit ``d296005`` (833.3 ps, the same port budgets), at 4 threads, and wrote every endpoint with negative setup slack and every memory input and output path. ``flow/trials/endpoint_classes.py`` sorted the failing endpoints by class::

    CORNER=SS MODE=func PROPAGATED=1 SLACK_MAX=0 LAYOUT_DB=.../final.odb SPEF=.../parasitics/SS.spef \
        OUT=build/baseline/rel21_func_SS laypnr -threads 4 -no_splash -exit flow/trials/endpoint_slacks.tcl
    python3 flow/trials/endpoint_classes.py build/baseline/rel21_func_SS.*.txt

WNS is -78.5 ps and TNS -16,118.8 ps, over 500 endpoints. The layout tool read 908.7 ps for the worst path at 943.4 ps in run 32, so this agrees with sign-off within 3 ps.

.. list-table:: Failing endpoints at SS by class, release 2.1's routed base at 833.3 ps
   :header-rows: 1

   * - class
     - endpoints
     - worst slack (ps)
     - TNS (ps)
     - worst path
     - stage budget (ps)
   * - FFT butterflies (channelizer and decoder)
     - 181
     - -78.5
     - -6,381.8
     - ``u_chan.u_fft.u_twiddle.k3_low[3]`` to ``out_re[18]``, 27 cells
     - 589 between RVT flops
   * - decoder datapath
     - 128
     - -72.4
     - -3,785.9
     - ``u_dec.u_spectrum.u_left.low_q[8]`` to ``product[31]``, 26 cells
     - 589
   * - filter-bank products
     - 86
     - -72.7
     - -3,173.2
     - ``u_chan.u_pfb.g_coef[0].slot[39]`` to ``product_low[113]``, 18 cells
     - 589
   * - correlator datapath (products and sums)
     - 52
     - -67.9
     - -1,623.1
     - ``u_corr.u_core.square_in[4]`` to ``high_low[15]``
     - 589
   * - correlator detection compares
     - 26
     - -66.7
     - -1,029.4
     - ``u_corr.u_core.phase[2]`` to ``threshold_part[29]``
     - 589
   * - ports
     - 27
     - -14.2
     - -125.4
     - ``u_host.u_evtq.read_pointer[2]`` to ``evt_data[22]`` (26 ends); ``scan_out[*]`` from a lane flop (1 end, -4.8 ps)
     - 256 inside ``evt_*``, 208 inside ``ch_*`` and ``scan_out``
   * - clock gate enables
     - 0
     -
     -
     -
     - 589
   * - memory paths (context and delay-line words among them)
     - 0
     - +113.2 worst input, +426.4 worst output
     -
     - ``u_dec.u_farrow.mem_we`` into ``u_sym_ram``
     - 603 into a memory, 463 out of one

The memory paths of this layout clock the delay lines on levels chosen for release 2.0's tree, so their figures are not the ones that release 3.0's own tree will give. Run 33's trial layout, whose levels followed the rule, was not kept. The memory class was therefore judged on release 3.0's own tree, in the clock stage of run 35, where every memory input and output meets setup at SS by at least 107 ps. No memory moves.

Decision by class
-----------------

Every failing class misses by at most 78.5 ps, 13% of its 589 ps stage budget, and the paths are built from release 2.1's cells, 82% of which are RVT (45,230 of 55,411 logic cells). At SS a cell of the regular threshold is about a quarter slower than its LVT twin, and SLVT is faster again (NAND2x1's rise delay at the middle of its Liberty table: 34.5 ps RVT, 27.9 ps LVT, 23.7 ps SLVT), so a change of threshold and size on the failing paths alone can recover more than the miss. Sizing and threshold are therefore used for every class, with SLVT cells taken by the setup repair only. No data path is changed in the RTL for timing.

The one change of logic is the error interrupt. ECO 2 formed ``evt_irq`` from spares with a gate between its flags and the port, which met its 420 ps budget by 53.2 ps at 943.4 ps and leaves about -57 ps at 833.3 ps. Release 3.0 registers it from the next value of both terms (commit ``d296005``), so its edges do not move.

The ``evt_data`` port class (-14.2 ps) is the read multiplexer of the event queue's eight entries into 256 ps. It is left to sizing and threshold as well; its paths stay in the port class of the path tables.

Not done: the hold side was not timed at FF at 833.3 ps, because hold does not depend on the period.
