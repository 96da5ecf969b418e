Clock tree runs cts_1 to cts_3
==============================

The three runs started from the placed database of place_3 (RTL of commit c9b57b0) and used the tree builder with BUFx12 buffers and the M5 wire model, the SRAM clock pins taken off before the tree, the constraints read again after it, and timing repair at both corners with a hold margin of 10 ps. They differ in what the hooks did to the built tree. Figures are from placement parasitics at the slow corner, so they are estimates.

Scan enable
-----------

The first tree showed 10,748 endpoints failing setup by up to 391 ps before repair. Every one was a path from scan_en, which the flow leaves free so that the shift paths get hold repair, and which then had the functional input budget of 500 ps plus about 450 ps of buffer tree to the scan inputs of 11,440 flip-flops and 74 clock gates::

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: u_trial_unit/g_set[1].u_set_clock_gate/u_icg
             (rising clock gating-check end-point clocked by clk)
   ...
                             -318.8   slack (VIOLATED)

scan_en changes only in scan shift, and mode shift times it at 10 ns. The flow, and only the flow, now drops its setup checks at the functional period and keeps its hold checks (``constraints/func.sdc``, under FLOW_LEAVE_SCAN_FREE). Sign-off holds scan_en at 0 in mode func and times it in mode shift, so the exception is not seen there. With it the same tree failed on 9 endpoints by at most 23 ps before repair.

Gated branches and scan order
-----------------------------

With the stock tree, the flip-flops behind clock gates were clocked up to 110 ps ahead of the free ones (a lane's key register at 334 ps, a check-unit register at 441 ps), and hold repair inserted 13,098 buffers at 5,981 endpoints. Most were scan inputs, where a location-ordered chain steps between a gated and a free flip-flop::

   u_trial_unit/g_lane[0].u_lane/key[28]$_DFF_P_/CLK        334.2
   u_check_unit/buffer_write_data[142]$_DFF_P_/CLK          440.9
                                                             -74.3   slack (VIOLATED)

cts_2 levelled each gate's branch with the free flip-flops by BUFx4 buffers ahead of the gate's clock pin, one for each 20 ps, and moved the SRAM clock pins from the leaf nets to the nets that feed the leaf buffers. That alone left 6,246 hold endpoints, because the chains still stepped between leaves of different arrival at almost every flip-flop. cts_3 added the reorder of each chain leaf by leaf and the moves of port registers towards the mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - cts_1
     - cts_2
     - cts_3
   * - gate buffers, port-register moves
     - none
     - 108 gate buffers
     - 108, port registers moved or delayed
   * - clock arrival, min to max (ps)
     - 232 to 468, clock gates' pins included
     - 407 to 512, flip-flops
     - 407 to 535, flip-flops
   * - hold endpoints before repair
     - 5,981
     - 6,246
     - 2,277
   * - hold buffers inserted
     - 13,098
     - 11,531
     - 5,274
   * - setup WNS after repair (ps)
     - +5.9
     - +1.2
     - +2.0
   * - hold WNS after repair (ps)
     - +7.9
     - +9.4
     - +9.3

In cts_3 the port registers lay within 37.6 ps of the mean arrival, against 47.2 ps for 5% of the period. A move up to the parent net could overshoot, so the step now runs twice and moves a register only where the parent net is closer to the mean. On the same database that gave 33.3 ps. The flow's first hold repair at global route, at a margin of 3 ps, then found 280 endpoints and inserted 243 buffers.

Not judged here: clock slew and skew with extracted parasitics, and hold after routing. Those are sign-off's, on the routed database.
