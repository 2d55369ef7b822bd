Integration notes
=================

fec_analyzer is a flat hard block with its own clock trees, power grid and scan chains. You place
two on the analyzer chip, one for each link direction, behind the PHY deserializers. This page
lists what the chip must provide and what it can rely on. The ports and registers are specified in
the interface specification.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - You provide
     - Notes
   * - ``clk_lane``
     - 1.0 GHz from the PHY, at the middle of the west edge
     - Must run whenever ``rst_n`` is low, because both edges of the reset are synchronized on it.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk_lane``
     - Must run whenever ``presetn`` is low.
   * - ``test_clk``
     - 100 MHz in shift mode
     - Tie low in functional mode.

The block forwards ``cap_clk`` (clk_flit, 500 MHz) on its east edge and ``trg_clk`` (clk_log,
250 MHz) on its north edge. Capture and trigger data are timed against those pins, so route each
forwarded clock with its data bus and budget the receiving registers from the pin.

Resets
------

``rst_n`` and ``presetn`` may be asserted and released at any time. Hold ``rst_n`` low for at least
4 clk_lane cycles and ``presetn`` for at least 3 pclk cycles. While the datapath is in reset the
forwarded clocks stop low for a while, ``cap_tvalid`` and ``trg_rec_valid`` are low, and APB
accesses to datapath registers end with PSLVERR. Poll PSTATUS.DP_RESET before you program the block
after a datapath reset.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget at the block
   * - ``phy_rx_data``, ``phy_rx_valid``
     - clk_lane
     - valid 650 ps after the mean clock arrival at the block's registers
   * - ``phy_ctl_slip``, ``phy_ctl_precode``
     - clk_lane
     - out by 350 ps after the clock pin, leaving 650 ps outside
   * - ``cap_tdata``, ``cap_tuser``, ``cap_tvalid``, ``cap_tlast``
     - cap_clk
     - out by 1,100 ps after the cap_clk pin, leaving 900 ps outside
   * - ``cap_tready``
     - cap_clk
     - valid 800 ps after the cap_clk pin
   * - ``trg_rec_valid``, ``trg_rec_data``
     - trg_clk
     - out by 2.0 ns after the trg_clk pin
   * - APB and ``irq``
     - pclk
     - 5.0 ns each way

Every port is specified for a BUFx2_ASAP7_75t_R driver or receiver and 10 fF of load.

Modes
-----

Functional mode needs ``test_mode`` and ``scan_en`` low. Shift mode sets both high and clocks every
flip-flop from ``test_clk``, with the divider held. The 40 chains run from ``scan_in[n]`` to
``scan_out[n]``. ASAP7's scan flop has only an inverted output, so a chain may invert: the scan
shift simulation gives each chain's length and polarity.
