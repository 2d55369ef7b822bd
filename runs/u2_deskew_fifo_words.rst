U2: deskew FIFO size at 2 x DESKEW_DEPTH - 2 words
==================================================

Each deskew FIFO now holds 2 x ``DESKEW_DEPTH`` - 2 words (design review row 53), so run U1's
figures, taken at ``DESKEW_DEPTH`` words a FIFO, no longer give the size of the lane side. The RTL of
commit e97b048 was synthesized at two depths with the flow's own synthesis script
(``flow/synth.tcl``, the SS libraries of all three Vt, flops mapped to DFFHQN), with
``lane_regather`` as the top and ``DESKEW_DEPTH`` changed in a copy of ``fec_pkg.sv``:

.. code-block:: text

  DESIGN=lane_regather MACROS= RTL_FILES="PKG_COPY rtl/sync_bit.sv rtl/deskew_fifo.sv \
    rtl/deskew_control.sv rtl/lane_regather.sv" FLOW_DIR=flow BUILD_DIR=... yosys -c flow/synth.tcl

.. list-table::
   :header-rows: 1

   * - DESKEW_DEPTH
     - Words a FIFO
     - Cells
     - Flops
     - Cell area
   * - 4
     - 6
     - 34,824
     - 6,096
     - 4,339 um2
   * - 5
     - 8
     - 41,486
     - 7,240
     - 5,149 um2

A step of depth adds 6,662 cells and 1,144 flops, two words of about 71 bits in each of the eight
FIFOs. In the full flat synthesis the lane side comes out smaller than alone: the step from four to
six words a FIFO added 4,352 cells to the whole design (runs R14 and R15). Depths 6 to 8 were not
synthesized.
