track_quad: clock tree and hold in every mode
=============================================

The partition was taken through clock tree synthesis with the flow's settings (clusters of 8, buffers 100 um
apart, no repair inside the tree step). The clock tree hook then sets ``clock_tree_built``, reads the flow's
SDC again, so that every port delay takes its ``-reference_pin`` at the mean register arrival, and repairs
setup and hold at the slow and fast corners together. The SDC as written after the tree read::

   set_input_delay 3.7500 -clock [get_clocks {clk_trk}] -max -add_delay -reference_pin [get_pins {u_track2/u_loop/phase[9]$_DFF_PN0_/CLK}] [get_ports {cfg_address[0]}]

The mean register arrival was 1.41 ns on clk_trk and 1.27 ns on clk_fmt at the slow corner.

First run
---------

Setup held in every mode, but shift mode missed hold at the fast corner::

   shift  clk_scan  min  wns   -0.039 tns     -0.280 endpoints 3891
   Startpoint: det_error[2] (input port clocked by clk_scan)
   Endpoint: u_track0/error_port[2]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_scan)
   -0.039   slack (VIOLATED)

The flow repairs hold against the native constraints, where a detector input holds 0.3 ns after the edge.
Shift mode gives every input 0 ns, so the detector port flops had 0.3 ns less hold margin there. The
detector inputs now have a hold budget of 0 ns in every mode.

Second run
----------

::

   shift  clk_scan  min  wns   -0.002 tns     -0.002 endpoints 3891
   Startpoint: u_read_port/rd_data[8]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_scan)
   Endpoint: rd_data[8] (output port clocked by clk_scan)

In shift mode one clock, ``clk_scan``, drives both trees, and its mean arrival (0.69 ns at the fast corner)
lies on the longer clk_trk tree, while the read port's registers are clocked at 0.52 ns. The clk_fmt
outputs now have a hold budget of -0.2 ns in the functional modes, which the flow repairs.

Third run
---------

.. table:: Worst slack after the tree, placement parasitics, ns

   ======  =========  ==========  =========  ==========
   mode    slow WNS   slow hold   fast WNS   fast hold
   ======  =========  ==========  =========  ==========
   native  +0.118     +0.053      +2.032     +0.031
   legacy  +1.318     +0.053      +3.232     +0.031
   shift   +17.292    +0.097      +18.238    +0.031
   ======  =========  ==========  =========  ==========

The worst setup path runs from ``rst_trk_n`` to the enable of a clock gate. A clock gate sits higher in the
tree than the registers (0.74 ns against the mean of 1.41 ns), so a port path to it gets 0.67 ns less than a
path to a register. The tree and the hold buffers took the standard cells from 210,672 um2 to 237,004 um2,
which is 59.0% of the free core.

Fourth run
----------

The detector inputs' hold budget went to -0.3 ns for the top's shift mode (``deskew_top_shift_hold.rst``).
The partition kept the third run's slack in every mode and corner (native +0.118 ns setup at the slow corner,
shift +0.031 ns hold at the fast corner), and its standard cells grew to 238,147 um2.

Fifth run
---------

With the partition's RTL at 8d80232, a one-corner reading after the tree missed hold at the fast corner on
``rd_data`` outputs::

   native clk_fmt   min  wns   -0.039 tns     -0.290 endpoints 527
   rd_data[14] (output)                    0.96    0.92   -0.04 (VIOLATED)

while the flow's own repair, in a session that holds both corners, had reported +0.030 ns. The port delays'
reference pins are read differently with two corners loaded. The partition now repairs hold with 0.08 ns to
spare (HOLD_SLACK_MARGIN), and reads:

.. table:: Worst slack after the tree, placement parasitics, ns

   ======  =========  ==========  =========  ==========
   mode    slow WNS   slow hold   fast WNS   fast hold
   ======  =========  ==========  =========  ==========
   native  +0.337     +0.253      +2.170     +0.009
   legacy  +1.537     +0.253      +3.370     +0.009
   shift   +16.775    +0.178      +18.079    +0.081
   ======  =========  ==========  =========  ==========
