fec_analyzer integration notes
==============================

fec_analyzer is a flat ASAP7 hard block that analyzes one direction of a PCIe 6.0 x8 link in flit
mode. It takes the eight lanes from the PHY deserializers on its west edge, sends corrected flits
to the capture block on its east edge and error records to the trigger block on its north edge,
and is programmed over APB on its south edge. The analyzer chip carries two of them, one for each
link direction. The die is 215.14 x 278.64 um, and the block brings its own clock trees, power
grid, bump sites and scan chains. The ports and registers are specified in the interface
specification (fec_analyzer interface), and the structure behind them in the plan.

Run R10 (commit c399d3e) is the first layout that the sign-off command passes (SIGNOFF PASS,
nothing pending), and run R11 rebuilt it byte for byte from an empty build folder. It is the last
signed-off layout: the RTL after it, which mends the faults of design review rows 44 to 57, has no
finished layout and no hand-off views, and the README says which stages its runs reached. Release 1.0 (run R6, commit
49aef4d, whose layout is byte for byte that of run R5, commit ce14d27) was not signed off; its
release note lists what was open. Figures below that were measured on a layout name their run.

Hand-off
--------

You build the hand-off from a clean checkout with the installed tools. ``make final`` writes the
routed and filled database, ``make gds`` streams it to GDS, and ``make views`` writes the other
views into ``build/fec_analyzer/views/``. ``make signoff`` builds all of them before it runs the
checks.

.. list-table::
   :header-rows: 1

   * - View
     - File (under ``build/fec_analyzer/``)
     - Contents
   * - Routed database
     - ``final.odb``
     - Routed layout with plain fillers, its supplies and bump sites checked
   * - GDS
     - ``final.gds``
     - Streamed by KLayout from ``final.def`` with the kit's cell GDS. The SRAM macros have no
       layout in the kit and are empty cells.
   * - LEF
     - ``views/fec_analyzer.lef``
     - Abstract with the signal pins and the VDD and VSS bump sites, and an obstruction on every
       layer that the block uses (M1 to M9) over the whole outline
   * - Liberty
     - ``views/fec_analyzer_SS.lib``, ``views/fec_analyzer_FF.lib``
     - Timing model of functional mode from ``func.sdc``, ``func_scan.sdc`` and the corner's SPEF,
       with the clock trees propagated and every arc related to ``clk_lane`` or ``pclk``
   * - Netlist
     - ``views/fec_analyzer.v``
     - Verilog of the final layout without fillers and tap cells
   * - SPEF
     - ``views/fec_analyzer_SS.spef``, ``views/fec_analyzer_FF.spef``
     - Parasitics of the final layout. The kit has one set of extraction rules, so both files carry
       the same RC.
   * - SDC
     - ``views/fec_analyzer_func.sdc``, ``views/fec_analyzer_shift.sdc``
     - ``func.sdc`` followed by ``func_scan.sdc``, and ``shift.sdc``, as they stood for the build

The three SRAM macros (fakeram_256x128, fakeregfile_128x64 and fakeregfile_64x64) have only a
typical timing model. The flow reads the same model at SS and FF, and the SDC derates it by 10%
each way. Liberty arcs and timing figures that pass through a macro are therefore estimates.

Liberty views
~~~~~~~~~~~~~

The Liberty views model functional mode. Each corner is written by ``write_timing_model`` in
an OpenROAD session of its own, because a model written with both corners loaded takes the slow
clock-to-output at the fast corner too. The session reads ``func.sdc`` and ``func_scan.sdc`` with
two changes:

* The BUFx2 driving cell is set on the data inputs only. ``write_timing_model`` would otherwise
  count it into every clock arc (about 2.5 ps on every clock arc at FF on run R4's views).
* clk_flit, clk_log, cap_clk and trg_clk are deleted, and the ports timed against them are timed
  against clk_lane with the same figures. ``write_timing_model`` writes arcs only against clocks
  defined on input ports, so these ports would otherwise get no arc, and cap_clk and trg_clk
  would get arcs on themselves.

Without the divided clocks, clk_lane reaches the clk_flit and clk_log registers through the two
clock gates. Every arc is therefore related to ``clk_lane`` or ``pclk``, and an arc of a
divided-clock port counts from the clk_lane edge with which its divided clock rises. The min and
max clock tree arcs of ``clk_lane`` cover the registers of all three domains.

.. list-table::
   :header-rows: 1

   * - Ports
     - Arcs
     - Counted from
   * - ``phy_rx_data``, ``phy_rx_valid``, ``rst_n``
     - setup and hold (setup only for ``rst_n``) to ``clk_lane``
     - every rising clk_lane edge
   * - ``phy_ctl_slip``, ``phy_ctl_precode``, ``scan_out[0:12]``
     - clock to output from ``clk_lane``
     - every rising clk_lane edge
   * - ``cap_tdata``, ``cap_tuser``, ``cap_tvalid``, ``cap_tlast``, ``scan_out[13:33]``
     - clock to output from ``clk_lane``
     - every second rising clk_lane edge, with which cap_clk rises
   * - ``cap_tready``
     - setup and hold to ``clk_lane``
     - every second rising clk_lane edge, with which cap_clk rises
   * - ``trg_rec_valid``, ``trg_rec_data``, ``scan_out[34:38]``
     - clock to output from ``clk_lane``
     - every fourth rising clk_lane edge, with which trg_clk rises
   * - ``cap_clk``, ``trg_clk``
     - rising-edge and falling-edge arcs from ``clk_lane``
     - the rising clk_lane edges that the gate passes (rise), and the falling edges after them
       (fall)
   * - APB inputs, ``presetn``
     - setup and hold (setup only for ``presetn``) to ``pclk``
     - every rising pclk edge
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``, ``scan_out[39]``
     - clock to output from ``pclk``
     - every rising pclk edge

Ports on no timed path have no arcs: ``paddr[1:0]`` and ``pwdata[31:13]``, which no register
takes, ``cap_tuser[31:17]``, which is always zero, and the mode and scan inputs, which func mode
holds. The views stage fails when any other port has no arc in either view. Its check lists the
ports that ``func.sdc`` and ``func_scan.sdc`` time on the final database, reads every pin's timing
groups in both views, and writes what it found to ``build/fec_analyzer/reports/liberty_arcs/``.

A Liberty arc carries no period, so the views cannot say that a capture output changes only on
the clk_lane edges with which cap_clk rises. Without more constraints your STA launches it one
clk_lane period before the cap_clk edge that captures it. Define the forwarded clocks on the
instance from its clk_lane pin, and give the capture and trigger ports multicycle paths of two
and four clk_lane periods with the hold check at the launch edge, for example with the instance
``u_fec``::

   create_generated_clock -name cap_clk -source [get_pins u_fec/clk_lane] -edges {1 2 5} \
     [get_pins u_fec/cap_clk]
   create_generated_clock -name trg_clk -source [get_pins u_fec/clk_lane] -edges {1 2 9} \
     [get_pins u_fec/trg_clk]
   set capture [get_pins {u_fec/cap_tdata[*] u_fec/cap_tuser[*] u_fec/cap_tvalid u_fec/cap_tlast}]
   set_multicycle_path -setup -start 2 -through $capture -to [get_clocks cap_clk]
   set_multicycle_path -hold -start 1 -through $capture -to [get_clocks cap_clk]
   set ready [get_pins u_fec/cap_tready]
   set_multicycle_path -setup -end 2 -from [get_clocks cap_clk] -through $ready
   set_multicycle_path -hold -end 1 -from [get_clocks cap_clk] -through $ready
   set trigger [get_pins {u_fec/trg_rec_valid u_fec/trg_rec_data[*]}]
   set_multicycle_path -setup -start 4 -through $trigger -to [get_clocks trg_clk]
   set_multicycle_path -hold -start 3 -through $trigger -to [get_clocks trg_clk]

The rise of the ``cap_clk`` arc is then the forwarded clock's latency at its pin, and an arc of a
capture output less that latency is the delay from the cap_clk edge that the port budgets below
count from. The trigger ports are read against ``trg_clk`` in the same way.

The arcs carry no derate. They are the corner's delays without the 5% OCV derate of the SDC, and
you apply your own derates to the instance.

The views leave out the following:

* The periods of clk_flit and clk_log, because a Liberty arc has no period. You give them as the
  generated clocks and multicycle paths above.
* A combinational clock arc from ``clk_lane`` to ``cap_clk`` and ``trg_clk``, because
  ``write_timing_model`` writes an output's arcs from a clock as edge arcs. Each of the two is
  written as a rising-edge and a falling-edge arc, and each arc has a table for either output
  edge. Only the rise of the rising-edge arc and the fall of the falling-edge arc are delays of the
  block. The other two tables belong to no path, and a generated clock defined with ``-edges`` as
  above does not use them.
* Shift mode, because the model is written from the func constraints. You time scan shift with
  ``fec_analyzer_shift.sdc`` on the netlist and SPEF.

The views of runs R5 to R11 were written from ``func.sdc`` alone. They have no arcs on the capture
and trigger ports or on the scan outputs of the clk_flit and clk_log chains, and their
``cap_clk`` and ``trg_clk`` arcs are related to the pin itself. If you use those views, you time
these ports with the port budgets below, which sign-off checks at the pins, or with the netlist
and SPEF.

Constraints
-----------

The constraints are kept by mode in ``constraints/``, and every exception in them has its reason
written above it.

.. list-table::
   :header-rows: 1

   * - Use
     - Files
   * - Implementation
     - The placement, clock tree and repair stages read ``func.sdc``, and the shift-mode hold
       repairs read ``shift.sdc``. Only the routed ECO reads ``func_scan.sdc`` as well, so the
       earlier stages leave the scan outputs free.
   * - Sign-off (``signoff/fec_analyzer.toml``)
     - ``func.sdc`` and ``func_scan.sdc`` in func mode, ``shift.sdc`` in shift mode
   * - Liberty views
     - ``func.sdc`` and ``func_scan.sdc``, with the divided and forwarded clocks replaced by
       clk_lane (Liberty views)
   * - Chip-level timing
     - The copies in ``build/fec_analyzer/views/``

All paths among clk_lane, clk_flit and clk_log are timed single-cycle, with no false path,
multicycle path or clock group among them. The exceptions are these:

.. list-table::
   :header-rows: 1

   * - Mode
     - Paths or ports
     - Exception
     - Reason
   * - func
     - ``rst_n``, ``presetn``
     - Max delay of 1,000 and 10,000 ps without clock latency, no hold check
     - Asynchronous inputs into two-flop synchronizers
   * - func
     - pclk to clk_log, clk_log to pclk, clk_lane to pclk
     - Max delay of the destination period (4,000 or 10,000 ps) without clock latency, no hold
       check
     - Synchronized handshake levels and data held stable by the handshake
   * - func
     - ``test_mode``, ``scan_en``, ``test_clk``, ``scan_in``
     - Case analysis 0
     - Functional mode, and the tester drives test_clk and the scan inputs only in shift
   * - shift
     - ``test_mode``, ``scan_en`` at 1, ``clk_lane``, ``pclk`` at 0, ``rst_n``, ``presetn`` at 1,
       other functional inputs at 0
     - Case analysis
     - The tester holds the functional clocks low and every functional input steady, with the
       resets released
   * - shift
     - Functional outputs, ``cap_clk``, ``trg_clk``
     - Output delay of 3,000 ps, minimum 200 ps, against test_clk
     - They toggle while the chains shift and the tester masks them

Both SDC copies source ``sdc.tcl`` of the sign-off installation for ``at_mean_arrival``, which
refers a port delay to the register clock pin nearest the clock's mean arrival. A session that
reads them needs that file. Set ``::clock_tree_built`` to 1 before you read them, or the clocks
stay ideal. Object names are those of the block's own netlist.

Clocks
------

The chip provides three clocks. The constraints define each of them with a 50% duty cycle at its
pin, and the block is timed for that alone. Hold uncertainty is 10 ps on every clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Setup uncertainty
     - Must run
   * - ``clk_lane``
     - west, middle
     - 1.0 GHz
     - 30 ps
     - in functional mode and whenever ``rst_n`` is low. Held low in shift.
   * - ``pclk``
     - south, west end
     - 100 MHz, asynchronous to clk_lane
     - 300 ps
     - in functional mode and whenever ``presetn`` is low. Held low in shift.
   * - ``test_clk``
     - south
     - 100 MHz
     - 300 ps
     - in shift mode only. Held low in functional mode.

Forwarded clocks
~~~~~~~~~~~~~~~~

The block makes clk_flit and clk_log with two clock gates on clk_lane that pass every second and
every fourth clk_lane pulse, and forwards them to the capture and trigger blocks. Both rise and
fall with clk_lane, and every trg_clk pulse is also a cap_clk pulse. Each is high for one clk_lane
high phase, so a clk_lane duty cycle other than 50% changes their high time as well.

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Edge
     - Frequency
     - High
     - Low
     - Duty cycle
   * - ``cap_clk``
     - clk_flit
     - east
     - 500 MHz
     - 0.5 ns
     - 1.5 ns
     - 25%
   * - ``trg_clk``
     - clk_log
     - north
     - 250 MHz
     - 0.5 ns
     - 3.5 ns
     - 12.5%

The capture and trigger blocks must accept these duty cycles and sample on the rising edge. No
pulse is ever shorter than the clk_lane high phase, also when the clocks stop and restart for a
datapath reset. In shift mode both gates are open, so cap_clk and trg_clk follow test_clk, and the
tester must mask them with the other functional outputs.

Port budgets
~~~~~~~~~~~~

The budgets are the delays outside the block, as the SDC gives them. Ports timed against a pin
count from the clock edge at the ``clk_lane`` pin or at the forwarded clock port. Ports timed
against the mean arrival count from the edge as it reaches the domain's registers, so the block's
insertion delay adds to the source's time.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Clock
     - Reference
     - Max (ps)
     - Min (ps)
   * - ``phy_rx_data``, ``phy_rx_valid``
     - in
     - clk_lane
     - mean arrival
     - 650
     - 650
   * - ``phy_ctl_slip``, ``phy_ctl_precode``
     - out
     - clk_lane
     - ``clk_lane`` pin
     - 650
     - 0
   * - ``cap_tdata``, ``cap_tuser``, ``cap_tvalid``, ``cap_tlast``
     - out
     - cap_clk
     - ``cap_clk`` pin
     - 900
     - 0
   * - ``cap_tready``
     - in
     - cap_clk
     - ``cap_clk`` pin
     - 800
     - 800
   * - ``trg_rec_valid``, ``trg_rec_data``
     - out
     - trg_clk
     - ``trg_clk`` pin
     - 2,000
     - 0
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - in
     - pclk
     - mean arrival
     - 5,000
     - 5,000
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - out
     - pclk
     - mean arrival
     - 5,000
     - 0

The block's own share of a cycle is the period less the delay and the setup uncertainty, for
example 2,000 - 900 - 60 = 1,040 ps from the cap_clk edge to a valid capture output at its pin.
The budgets hold for a BUFx2_ASAP7_75t_R driving every input and 10 fF on every output.

Resets
------

``rst_n`` resets the datapath (the clk_lane, clk_flit and clk_log domains), and ``presetn`` resets
the APB interface and the ``irq`` register on pclk. Both are active low and asynchronous. Both
edges of each are synchronized inside, so you can assert and release them at any time while their
clock runs. The two are independent, and either can be applied alone. At power-up and after a scan
shift the flops hold arbitrary values, so you must apply both before the block is used.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock that must run
     - Minimum low time
     - Internal reset
   * - ``rst_n``
     - clk_lane
     - 4 clk_lane cycles (4 ns)
     - at least 64 clk_lane cycles, and until about 20 clk_lane cycles after ``rst_n`` rises
   * - ``presetn``
     - pclk
     - 3 pclk cycles (30 ns)
     - both edges synchronized by two pclk flops

During a datapath reset the ports behave as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - During ``rst_n`` and the internal reset
   * - ``cap_tvalid``, ``trg_rec_valid``
     - 0 from the first divided-clock edge after the reset reaches that domain, at most 12
       clk_lane cycles after ``rst_n`` falls
   * - ``cap_clk``, ``trg_clk``
     - running for 16 clk_lane cycles, then low until 16 clk_lane cycles before the internal reset
       ends
   * - ``phy_ctl_slip``, ``phy_ctl_precode``
     - 0 from 5 clk_lane cycles after ``rst_n`` falls
   * - ``phy_rx_data``, ``phy_rx_valid``
     - ignored
   * - APB
     - ID and PSTATUS answer, and every other access ends with PSLVERR

A datapath reset can cut a flit or a record pair at the ports, so the capture and trigger blocks
must be reset from the same ``rst_n``. From 3 pclk cycles after ``rst_n`` falls, poll PSTATUS until
DP_RESET reads 0 before you access any other register. The maps are then cleared in 128 clk_log cycles (STATUS bit
20), and a map access during the clear ends with PSLVERR.

During ``presetn``, ``pready`` is low and an access waits until the reset ends. ``irq`` is 0 from 4
pclk cycles after ``presetn`` falls until 4 pclk cycles after it rises, and the datapath keeps
running. The interface specification
(Resets) gives the outcome of accesses that meet either reset.

Scan
----

The block has two modes, functional and scan shift, and the constraints time no capture mode.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``, ``scan_en``
     - ``test_clk``, ``scan_in``
     - ``clk_lane``, ``pclk``
     - ``rst_n``, ``presetn``
     - Other functional inputs
   * - func
     - 0
     - low
     - running
     - in use
     - in use
   * - shift
     - 1
     - 100 MHz, patterns
     - low
     - high
     - steady

In shift mode both root muxes select test_clk, the clock enables are held and every clock gate is open,
so test_clk clocks every scan flop. The 40 chains run from ``scan_in[n]`` to ``scan_out[n]``. Each
is stitched by location inside one functional clock domain, and none is longer than 600 flops. The
12 synchronizer flops stay plain and are on no chain.

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Length (flops)
   * - clk_lane
     - 0 to 14
     - 527 to 528
   * - clk_flit
     - 15 to 33
     - 545 to 546
   * - clk_log
     - 34 to 38
     - 512
   * - pclk
     - 39
     - 66

ASAP7 scan flops have only an inverted output, so a chain of odd length inverts from ``scan_in`` to
``scan_out``. The stitch writes each chain's length, polarity and end flops to
``build/fec_analyzer/reports/scan_chains.txt``, and ``make scan-sim-final`` shifts patterns
through every chain of the final netlist. The scan ports have 3,000 ps of input and output delay
against test_clk. In functional mode each scan output follows the last flop of its chain, and
``func_scan.sdc`` times it against that chain's clock with half the clock's period.

Pins
----

``scripts/pin_order.py`` writes the pin order, and you regenerate ``constraints/pin_order.cfg``
with ``make constraints/pin_order.cfg``. The floorplan stage places each edge's pins in that
order, evenly over the span given below. West and east pins are listed from the north end, north
and south pins from the west end, and the two layers of an edge alternate from pin to pin. The LEF
gives the position of every pin.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Span of the edge
     - Pins
     - Order
   * - West
     - M4, M6
     - 2% to 98%
     - 538
     - lanes 0 to 3 (each ``phy_rx_valid[n]``, then ``phy_rx_data`` bits 64n to 64n+63),
       ``phy_ctl_slip[0:7]``, ``clk_lane``, ``rst_n``, ``phy_ctl_precode[0:7]``, lanes 4 to 7
   * - East
     - M4, M6
     - 2% to 98%
     - 1,092
     - ``cap_tdata[1023]`` down to ``[512]``, ``cap_tuser[63]`` down to ``[0]``, ``cap_tlast``,
       ``cap_tvalid``, ``cap_clk``, ``cap_tready``, ``cap_tdata[511]`` down to ``[0]``
   * - North
     - M5, M7
     - 50% to 96%
     - 66
     - ``trg_clk``, ``trg_rec_valid``, ``trg_rec_data[0:63]``
   * - South
     - M5, M7
     - 10% to 90%
     - 167
     - ``pclk``, ``presetn``, ``paddr[0:11]``, ``psel``, ``penable``, ``pwrite``,
       ``pwdata[0:31]``, ``prdata[0:31]``, ``pready``, ``pslverr``, ``irq``, ``test_clk``,
       ``test_mode``, ``scan_en``, ``scan_in[0:39]``, ``scan_out[0:39]``

Each forwarded clock sits with its bus, in the middle of the capture bus and at the west end of the
trigger bus, and its budgets count from that pin.

Power
-----

``VDD`` and ``VSS`` are the only supply pins. The grid runs from the M1 rails to 1.6 um M9 straps,
which come in VDD and VSS pairs every 20 um. It is fed only at bump sites, which are the M9 pins of
``VDD`` and ``VSS`` in the LEF, so the chip's supply must reach every site.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Site
     - 1.6 x 8 um on an M9 strap
   * - Sites
     - 35 VDD and 36 VSS (runs R5 and R10)
   * - Placement
     - on every second M9 strap of their own rail, counted from the west edge, 40 um apart along
       the strap
   * - VSS against VDD
     - 10 um west and 20 um above the VDD sites
   * - Static IR drop share
     - at most 3% per rail, from the bump sites to the cells
   * - Last measured
     - VDD 2.64% (18.5 mV), VSS 1.38% (9.7 mV), on run R10 (R5: 2.63% and 1.38%)

The drop is measured with the macro powers of the specification: 4 mW per fakeram_256x128, 1.5 mW
per fakeregfile_128x64 and 0.8 mW per fakeregfile_64x64. The macro share of it is an estimate.
The drops of the levels add, so the chip's bumps and grid up to the sites must fit in what your
budget leaves after the block's 3%.

Signals use M1 to M7 (M2 to M7 in runs R5 and R10), and M8 and M9 carry the block's power. No layer is
left free for chip signals above the block, and the LEF obstructs all of them.

The block's power at the activity of the testbench's sustained x8 workload is given in the
README's table of targets and results, from the release run.
