Retimed resets and the gain reference
=====================================

The RTL was reopened for two faults of the second review of the plan (R2-2
and R2-3 in the design review). Each reset synchronizer is now followed by
two plain flops, and only their output drives synchronous resets and the
other clock domain. The third synchronizer, which gave the AXI slave its own
view of ``rst_n`` on ``aclk``, is gone: the slave takes the core reset
directly and holds it for one more ``aclk`` cycle. The gain loop compares
each sub-ADC with sub-ADC 0, whose gain never moves.

Reset fan-out
-------------

``make reset-check`` traces every reset input and every asynchronously reset
flop through the elaborated RTL. On the RTL before the change it failed with
nine findings. The third synchronizer's output reached 91 ``aclk``
endpoints, among them ``s_axi_arready``, ``s_axi_awready`` and
``s_axi_wready``, and the core synchronizer's output reached 2,389 ``clk``
endpoints and both clock gates' enables::

    FAIL u_core_reset_axi.stage2 reaches output s_axi_arready, output s_axi_awready, output s_axi_wready, request_address[0]:D, ... and 83 more
    FAIL u_core_reset.stage2 reaches ICGx1_ASAP7_75t_R u_bank.u_gate_a.u_cell:ENA, ... and 2381 more

On the new RTL it passes: the synchronizers reach only their next stage, the
first retiming flop, and the gates that force ``ddc_valid``,
``s_axi_bvalid`` and ``s_axi_rvalid`` low.

First layout
------------

The first layout of the change (synthesis, then the flow through the ECO)
missed setup by 233 ps after placement and 295 ps after the ECO. Every
failing end was a ready output, on the path from the core reset's last
retiming flop through the ready gate to ``s_axi_wready``. A ``clk`` edge
that is not an ``aclk`` edge leaves that path 889 ps, against the AXI
output delay of 890 ps. The ready outputs now depend on registers and the
synchronous AXI reset alone. A handshake that is already offered when the
core reset arrives completes and ends with SLVERR, so the master never
sees a handshake that the state register missed.

.. list-table::
   :header-rows: 1

   * - Layout
     - Synthesis WNS (ps)
     - WNS after placement (ps)
     - Failing ends after placement
   * - ready outputs gated by the core reset
     - -402
     - -233
     - 7, all AXI ready outputs
   * - ready outputs from registers
     - -185
     - +18.6
     - 0

The synthesis figure is the estimate that synthesis itself reports at the
slow corner with its aim margins. Its worst end lay in the statistics
engines' SRAM write data in both runs, as before the change, and the two
figures differ by synthesis alone.

Gain reference
--------------

The model's closed-loop test gives sub-ADC 0 a gain 8% high and leaves the
other 15 matched (4,096 samples a phase per epoch, step 64). With the metric
against the mean of all 16, gain_0 fell from 16384 to 15616 and the others
rose to 16768 in 50 epochs, so the channel level moved by 1.9%, and with
matched inputs the mean gain drifted from 16384 to 16296 in 60 epochs. With
sub-ADC 0 as the reference, gain_0 stays at 16384, the others settle within
four steps of 1.08, and with matched inputs the mean gain stays within two
steps of 16384.
