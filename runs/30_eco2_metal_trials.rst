Run 30: ECO 2 on the metal layers, routing and timing trials
============================================================

ECO 2 adds ``CTRL`` bit 2 (``err_irq_enable``) and lets ``EVT_DROP`` and ``OVERRUN`` raise ``evt_irq``, with ``ID`` at 0x42535302. It is made by the metal-only mode of the functional ECO stage (``flow/eco/README.rst``, section Metal-only mode) from the base's spares. The trials below ran ``make eco-layout ECO=eco2`` and the stage's own timing on two base layouts: run 29's, and that of commit ``9609b67``, whose spares keep two free sites on either side (built in a second worktree at ``FLOW_THREADS=6``). No trial is a sign-off.

The port path
-------------

The plan's error term, ``err_irq_enable && (EVT_DROP != 0 || OVERRUN != 0)``, formed without a register and ORed into ``evt_irq``, is a zero test of 32 count bits ahead of an output port with a 420 ps budget. On run 29's layout its patch took 59 spare cells, and the first mapping onto the nearest free spares missed the port budget by 491 ps at SS: each of seven levels drove 10 to 20 fF of wire between groups 40 um apart with a x1 cell. Each count therefore has a nonzero flag, set by an event, cleared by a reset and set to the event by a write-clear, which changes at exactly the edges at which the count does. A saturating count returns to zero only on a reset or a write-clear, so the flag equals ``count != 0`` at every edge, and the ports behave as the plan says, cycle for cycle. The patch then needs three spare flops, not one, and about 50 gates.

.. list-table:: The ``evt_irq`` port path at SS, on the ECO's own extraction
   :header-rows: 1

   * - step
     - base
     - slack
   * - zero test of 32 bits, nearest free spares
     - run 29
     - -490.8 ps
   * - nonzero flags clocked with their counts
     - run 29
     - -193.6 ps
   * - a spare ``BUFx4`` beside the driver of each patch net over 40 um
     - run 29
     - -142.3 ps
   * - the assignment annealed on the patch's net spans, port nets weighted
     - run 29
     - -52.5 to +11.4 ps
   * - the net ahead of the port buffer driven by the patch, the base's gate left open
     - run 29
     - -53.3 ps
   * - the error term and the last gate written as cells, port nets weighted 16 times
     - ``9609b67``
     - -13.8 ps
   * - the flags on ``clk`` with their enable in the data logic
     - ``9609b67``
     - -14.9 ps
   * - each new flop on the nearest leaf of its clock branch, not on its model flop's leaf
     - ``9609b67``
     - +43.6 to +48.8 ps

The flags had first been clocked from their counts' gated clocks, which launched them 50 to 80 ps after the leaf that clocks the register read path; a flop on the leaf of the flop that it is like, 30 um away, took 70 ps more through its branch. The worst path runs from a flag through the error term (``AOI21``), a spare ``BUFx4`` across about 110 um, and the last gate and its inverter beside the port buffer. The annealing is deterministic at a fixed seed, but small changes of the patch move the result by tens of picoseconds, because it weighs wire spans, not delays.

Layers held
-----------

The ECO's frozen table holds M5 to M7 and V4 to V6. Three routing attempts were made on run 29's layout, each routing the touched nets on M2 to M4 in a scratch session in which every other net is a special net.

#. Every touched net routed anew: six nets of the base that had wires on M5 to M7 lost them (two address bits, the write-data bit, the request synchronizer, a reset copy and the net ahead of the ``evt_irq`` port buffer).
#. An input taken from a buffered copy of the same polarity without upper wires where one exists, and a net that only gains pins keeping its wires with a branch to a VIA23 tap on one of its M2 wires: one net left, the net ahead of the port buffer, which lost that buffer's input.
#. The patch drives that net in place of the base's AND2, whose output is left open and whose one VIA12 goes, so the net keeps its wires and gains a branch; taps may also lie on M3 wires (a VIA34 under a pin on M4). No net with upper wires was routed anew.

On the base of ``9609b67`` the third attempt first rerouted one clock leaf, which had no M2 or M3 wire long enough for a tap. A new flop now takes the nearest leaf of its branch that has one.

.. code-block:: text

   patch cells 50 and 12 buffers on long nets, new flops 3, spares used 65
   nets touched 108, of them new 68, branches added to 24, routed anew 84
   nets routed anew with wires above M4 in the base: 0
   metal_finish: 0 rule markers on the final layout
   metal_timing: func SS setup 26.9 hold 26.7
   metal_timing: func FF setup 263.0 hold 10.0
   metal_timing: evt_irq setup slack at SS 48.8 ps against the 420 ps output budget

The worst setup and hold paths are the base's own: the base's final layout of ``9609b67`` reads +26.9 ps of setup and +10.0 ps of hold on the layout tool's extraction. The timing step first printed the slack of the first path that the timer returned for each corner, not the worst one, and its setup figures of +105 to +127 ps in the trials above are those; it now prints the worst slack.

The first routing on run 29's layout left three shorts among abutting spares of one group, between a spare buffer's two nets and the group's tie net, which the router could not remove in 64 rounds. With two free sites on either side of each spare the same patch routed with no marker.

What was not run
----------------

The three new flops all joined chain 3, which is 1,861 flops long against 1,857 to 1,858 for the others. The floorplan check counts an ECO's flops apart from the base's balance and prints them. The equivalence proof of the ECO's netlist, sign-off's frozen check and a whole sign-off of ``bss_top_eco2`` had not run when this record was written. The hold and slew repairs with spare buffers and delay cells were not needed in these trials and have no script yet.
