Scan enable timed in shift mode
===============================

Until 7413c9c both modes held ``scan_en`` by case analysis, at 0 in ``func`` and at 1 in ``shift``. No mode
timed the enable's own tree to the 7,501 scan flops and 92 clock gates, nor a capture cycle after a shift. The
shift mode now leaves ``scan_en`` free, with an input budget of 400 ps against each clock (``-add_delay`` for the
second), the size of the core ports' budgets. Shift, capture and the enable's fan-out are then all timed at 10 ns.
A budget against one clock that reaches a register of the other is held to the crossings' bound of one core
period, so that bound is what the enable's tree must meet.

Trials
------

Each trial was timed by ``signoff run --only timing`` on the layout named.

.. list-table::
   :header-rows: 1

   * - Trial
     - Layout
     - Result
     - Cause
   * - half a period of budget against each clock, as the chains' ports have
     - routed layout of 8b2b7b1
     - setup -4.94 ns, 7,593 endpoints; hold -40.8 ps; ``port_buffers`` fails on ``scan_en``
     - a 5 ns budget against one clock cannot meet the 1 ns bound into the other. The port met an SE pin with no
       buffer, since the flow's port buffering skips an input that function holds constant.
   * - 400 ps against each clock, one buffer at the port
     - flow of the working tree before 7062c0c
     - setup -334 ps, 2,570 endpoints; hold -9.3 ps at one SE pin
     - the flow built the enable's tree in function mode only, eight levels and 0.8 ns deep. Its shift-mode hold
       repair on the routed database read the shift constraints on top of function's, so the case analysis of
       ``scan_en`` stayed, and it saw nothing to repair.
   * - as above, with a shift-mode setup repair after placement
     - flow of the working tree before 7062c0c
     - shift setup met, but function's setup at placement fell from +23.6 ps to -468.9 ps
     - at 100 MHz every other path has time to spare, and the repair swapped 6,849 cells to slower threshold
       voltages. Function's repair after the tree won it back, with 15 ps less slack at the end.
   * - buffering and upsizing only in the shift-mode repair, the case analysis lifted (7062c0c)
     - flow of the working tree at 7062c0c
     - timing passes in both modes, shift setup +12.3 ps on the enable
     - the configuration kept

The flow now drives the SE pins from one buffer at the port (``flow/scan_swap.tcl``). After placement it repairs
setup in shift mode, and on the routed database setup and hold in shift mode, in both places with buffering and
upsizing alone (``in_shift_mode`` and ``shift_repair_options`` in ``flow/setup.tcl``).

Worst path of the enable
------------------------

From the whole sign-off of the routed layout of e55da42, shift mode at the slow corner. The budget counts from the
clock arrival of the reference register (277 ps), and the bound of one core period ignores clock latency.

::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_apb.hold_data[7]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                                0.4000    0.6771 ^ input external delay
                                0.0227    0.7080 ^ scan_enable_port_buffer/Y (BUFx12f_ASAP7_75t_L)
                                0.0323    0.7403 ^ rebuffer2352/Y (BUFx12f_ASAP7_75t_R)
        (four buffers and inverters of the tree)
                                0.0770    0.8923 ^ rebuffer2055/Y (BUFx5_ASAP7_75t_R)
                                0.0640    0.9563 ^ rebuffer163/Y (BUFx6f_ASAP7_75t_R)
                                          0.9587 ^ u_apb.hold_data[7]$_DFFE_PP_/SE (SDFHx4_ASAP7_75t_L)
                                1.0000    1.0000   max_delay
                               -0.0313    0.9687   library setup time
                                          0.0100   slack (MET)

The enable reaches the farthest SE pin 282 ps after the port, through seven cells. Within one clock the shift and
capture paths have most of the 10 ns period to spare, and the worst shift-mode hold at the slow corner is
+29.4 ps.
