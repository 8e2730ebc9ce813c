Integration notes
=================

Undercroft-BSS is delivered as a hard block, ``bss_top``, with its GDS, an M1-M7 abstract, Liberty views for the SS, TT and FF corners, the netlist, parasitics and the constraints of both modes. This note gives what the chip needs around it.

Bring-up
--------

#. Run ``clk`` and ``pclk``, and hold ``rst_n`` and ``presetn`` low for at least 40 ns.
#. Release both resets, then poll ``STATUS`` until ``ready`` is set (about 270 ``clk`` cycles, so the first few polls over APB already see it).
#. Load the 384 filter coefficients: for each branch, write ``COEF_DATA0`` to ``COEF_DATA11`` and ``COEF_BRANCH``, then write ``COEF_COMMIT``.
#. Write the bin map and both thresholds, then write ``COMMIT``.
#. Set ``CTRL.enable`` (and ``CTRL.irq_enable`` if the interrupt is used).

Channel samples leave on the east port from the first full block. The correlator holds every slot off detection for 2,508 channel samples (418 us) after the reset.

Coefficients are kept across ``rst_n`` but are undefined after power-up and after scan test, and must then be loaded again.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. The only crossings are the APB request and acknowledge, the held address, data and read-data buses that those qualify, and the clk reset seen from pclk. Each uses a two-flop synchronizer, and the constraints bound every crossing path by one ``clk`` period.

Both resets are synchronized inside and may be driven from any source. A reset of one domain alone leaves the other running. See the specification for what an APB access sees across a reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock
     - budget outside the block
   * - capture
     - ``cap_*``
     - clk
     - input arrives 380 ps after the clock (adjacent down-converter)
   * - channel samples
     - ``ch_*``
     - clk
     - output needed 470 ps before the clock (across the die)
   * - events
     - ``evt_*``
     - clk
     - 420 ps in and out
   * - APB
     - ``apb_*``
     - pclk
     - 4.5 ns in and out
   * - scan
     - ``scan_*``
     - clk, pclk
     - 4.5 ns in shift mode

Port budgets are counted from the mean clock arrival at the block's registers. The chip's clock tree should balance the block's clock pin to the neighbours by that arrival, which the Liberty view carries.

Test
----

Eight scan chains use the library's scan flops, which have only an inverted output, so each chain inverts. Chains 0 to 6 hold the ``clk`` flops and chain 7 the ``pclk`` flops. ``scan_en`` high selects shift in every chain and holds every memory's chip enable and write enable low, so shift never writes a memory. Memory contents are still undefined after a scan test, because capture cycles run with ``scan_en`` low.

In functional mode (``scan_en`` low) each ``scan_out`` bit shows the last flop of its chain, and every chain ends on a flop that the resets set. Once ``rst_n`` and ``presetn`` have both been held low for their minimum length, every ``scan_out`` bit is 0 or 1, so a gate-level simulation of the chip sees no X on them (the block's four-state simulation checks this through the resets, idle time and traffic). Their values follow internal state and carry no function, so the chip must not use them outside scan test. Before the first reset they are undefined.
