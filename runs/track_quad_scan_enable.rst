track_quad: scan_en in the functional modes
===========================================

The first constraints gave ``scan_en`` a half-cycle budget against both clk_trk and clk_fmt, since it
reaches the scan flops of both domains. Timed that way, every scan_en path from one clock to the other
domain's flops was a crossing::

   Startpoint: scan_en (input port clocked by clk_trk)
   Endpoint: gen_track[0].u_track/rdata_q[3]$_DFF_PN0_ (rising edge-triggered flip-flop clocked by clk_fmt)
   -4.77   slack (VIOLATED)

Two false paths from each clock through ``scan_en`` to the other clock's registers removed them in the flow,
but the sign-off command's early run on the placed partition (``signoff run signoff/track_quad.toml --early``)
failed both::

   fail paths: 2 of 5 exceptions match no path in any mode: set_false_path at constraints/track_quad/functional.sdc:66, set_false_path at constraints/track_quad/functional.sdc:68
   fail crossings/native: clk_trk to clk_fmt: no bound on the paths to u_read_port/data_captured$_DFF_PN0_/SCE, u_read_port/data_ready$_DFF_PN0_/SCE and 142 more

``scan_en`` is held low outside scan test, so the native and legacy modes now hold it at 0 by case
analysis, as shift mode holds it at 1. The flow reads the native constraints with ``flow_scan`` set, which
leaves ``scan_en`` free with its budget against each domain and the two false paths, so that the shift
paths still get hold repair. With the case analysis, the worst clk_fmt path of the placed partition went
from 0.735 ns (scan_en to a read register) to 2.399 ns (the SRAM read to its capture register).

The same early run also reported that the partition's limits give no ``[[timing.port]]`` budget for any of
its ports, so no port delay of the partition could be judged. Those budgets are the ones in Floorplan and
clocking (Partition, Port budgets), and belong in the partition's sign-off configuration.
