Clock select hold (release 1.2)
===============================

Review finding W1 showed that a select which returns during a switch opens both gates of the clock mux. With
clk_nat selected, ``CLOCK_SELECT`` [0] written to 1 and a clk_ring reset 21.5 ns later, clk_trk gets a
0.25 ns low pulse, and that pulse clocks the 16 SRAMs and every track register. Release 1.1 forbade the case
in the interface. Release 1.2 makes the block safe by design with the clock select hold, added to the routed
release 1.1 top by a functional ECO.

The failing runs first
----------------------

Two runs drive W1. The ``legacy`` bench run ends with the review's case and a sweep of clk_ring resets from
0.25 to 75.25 ns after the write edge in steps of 0.5 ns, toward clk_leg and toward clk_nat, at four phases of
the pad clocks (1,208 cases). ``make check-clock-mux-return`` cuts the mux out of the top's final netlist and
simulates it in Icarus with the kit's cell models and no delays: the review's case, and a select that returns
0 to 70 ns after it changed in steps of 0.5 ns, in both directions, at eight phases of clk_leg against clk_nat
and four times of the change (9,025 cases). It also asserts that the two gated clocks are never high at once.

Both fail on release 1.1. The bench ran with ``signoff run signoff/deskew_top.toml -D release=1_1 --only
design,bench`` on the RTL of 982f9b8, whose design files are those of release 1.1::

   FAIL  bench        18 of 19 items passed, 263 s
           fail run/test=legacy: BENCH FAIL 9 errors, after: BENCH ERROR at 82027.8 ns: review case: switch to
           clk_leg cut short, clk_ring reset 21.50 ns after the write edge, phase 0
   BENCH ERROR at 82027.8 ns: review case: clk_trk edges at 81425.170 ns (clk_nat) and 81429.170 ns (clk_leg)
   leave a low phase of at most 0.250 ns

The sweep fails 45, 71, 66 and 62 of 151 cases toward clk_leg at the four phases, with low pulses of 0.250
and 0.300 ns at two of them, and none toward clk_nat, where the reset leaves the select at 0. The netlist
check ran on the final netlist of the release 1.1 rebuild of 28600b8::

   to clk_leg and back to 0, clk_leg 6.30 ns after clk_nat: 564 cases, 90 failed (returns 21.0 to 37.0 ns;
   gates 90, pulse 90, edge 0, settle 0, switch 0), narrowest pulse 0.050 ns
   cases: 9025, failed: 779
   CHECK clock-mux-return FAIL 779 of 9025 cases failed: the review case with both gates open at once, a
   pulse under 3.75 ns (narrowest pulse 0.250 ns)

Every failing case has both gates open at once. The failing returns lie 14.0 to 37.0 ns after a switch to
clk_leg and 19.0 to 39.0 ns after a switch to clk_nat, inside the review's windows, and the narrowest pulse is
0.050 ns. The review's row was right, so the change is made. The bench later gained resets of 80 to 200 ns after the
write, the cases of findings Y1 and Y2, and the two clk_ring cycles of a held return. Run on release 1.1 at
6f83556, it failed the same cases and no new one.

The change and its review
-------------------------

The clock select hold (``plan.rst``, Clock selection) sits between the ``CLOCK_SELECT`` register and the mux.
Its register takes the ring's next value only while the mux is settled on it, as the mux's two busy flags,
synchronized into clk_ring, report. The design was reviewed before it was coded, with the requirements, the
specification and the interface, on an edge-level model of the mux and the hold. The review found six faults
(Y1 to Y6 in ``design_review.rst``). The legacy busy synchronizer now leaves reset at 1, the interface's
bounds were corrected to five clk_ring cycles, and the crossings were added to both mode files and to the
configuration. W1 itself held: over 300 phase pairs and returns 1 to 150 ns after the write, no case opened
both gates.

The ECO
-------

The release 1.1 top was rebuilt by ``make final-deskew_top`` from this checkout, whose design and flow files
are those of 28600b8, and the ECO stages of ``mk/eco.mk`` ran on it (``doc/floorplan.rst``, Functional ECO).
The rebuilt database was byte for byte that of the release 1.1 rebuild of 28600b8 (sha256 e3b815bad8bb...), and
its GDS the same once the library and structure dates are cleared (``scripts/digest.py``).

The synthesis of the patched RTL gave ``u_select_hold`` 18 cells: seven flops (``applied``, two synchronizers
and the reset synchronizer), a tie cell, and ten gates and inverters, two of them the inverters that make the
legacy busy synchronizer's flops leave reset at 1. The import took them under their synthesized names::

   eco: input clock_select_next is u_register_ring/_052_, by anchor u_register_ring/clock_select/D
   eco: input legacy_busy is u_clock_mux/leg_busy, by shared pin u_clock_mux/u_leg_busy2/Q
   eco: input native_busy is u_clock_mux/nat_busy, by shared pin u_clock_mux/u_nat_busy2/Q
   eco: input rst_trk_n is net8188, by shared pin u_reset_trk/stage1$_DFF_PN0_/RESET_B
   eco: u_clock_mux/u_nat_select1/D moves from u_clock_mux/net8512 to select_legacy
   eco: u_clock_mux/wire8516 (sg13g2_buf_8) drives nothing and is removed
   eco: u_select_hold/select_legacy$_DFFE_PN0P_/CLK joins clknet_4_12__leaf_clock_ring, 38 um from its driver
   eco: the far loads of u_clock_mux/nat_busy hang on u_select_hold/branch_buffer_2 beside u_clock_mux/u_nat_busy2

The seven flops joined four leaves of the clk_ring tree (``clknet_4_4``, ``4_5``, ``4_12`` and ``4_13``), each
within 40 um of its leaf buffer and within the fanout limit of 8. The tree keeps its buffers and gains these
seven sinks, and no other clock tree changes. Four ``sg13g2_buf_8`` carry the busy flags from the mux, the held
select to the mux and ``rst_trk_n`` to the hold, each about 1.2 mm. The detailed router started from 300
violations around the new cells and ended with none. Two rounds of antenna repair added six diodes to the long
branches. The import took 16 minutes on four threads.

The ECO stage of release 1.1 then ran again, unchanged but for one thing: it failed at first with ``ODB-0440``,
because it named its first hold delay cell ``eco_hold_delay_1``, which release 1.1's own run had already made.
Its repairs now number on from the cells already there, and its shift-mode search reads the patched
constraints when an ECO gives them (``ECO_SHIFT_SDC``). Neither change moves a cell of release 1.1: after them
the release 1.1 top's ECO stage ran again and gave the same database byte for byte, and the partition's gave
the same netlist, GDS and views. On the changed top the stage found no load or slew to repair and one
shift-mode hold endpoint within its 0.03 ns margin, ``u_bridge_trk/u_request_sync/stage1`` (0.03 ns in its
session), which got a delay cell, ``eco_hold_delay_5``.

.. table:: ECO figures (sign-off's ``frozen`` check against the rebuilt release 1.1 top)

   ==============  =====  ========================================================================
   figure          value  cells
   ==============  =====  ========================================================================
   cells_added     23     ``u_select_hold``'s 18 cells, its four branch buffers, ``eco_hold_delay_5``
   cells_removed   1      ``u_clock_mux/wire8516``
   cells_resized   0
   cells_moved     0
   nets_rerouted   108    the 32 nets whose wires the import removed, and those the router moved
   ==============  =====  ========================================================================

The command does not count antenna diodes or fill among these cells. The import's own count adds the six
diodes, and it took out 187 fill cells where the new cells stand and placed 49 in the gaps around them.

Sign-off of release 1.2
-----------------------

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone whose ``build/`` began empty. Its build of release
1.1 started at e5ad0f7, whose design and flow files are those of 28600b8, and took 66 minutes; its release
1.1 top was byte for byte that of the release 1.1 rebuild. The clone was then brought to 46eba2b, and ``make
signoff`` reran what had changed, by content stamps: the partition's ECO stage, finish and views, whose
results came out the same by content hash, and the top's functional ECO, whose routed database was byte for
byte that of the development run. That took 58 minutes::

   SIGNOFF PASS track_quad: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS deskew_top-1_2: 30 passed; not applicable: lock, rebuilt, faults, record
   CHECK clock-mux-timed FAIL mux output u_clock_mux/u_merge/Y, slow corner: pulse of 3.710 ns on clk_trk,
   under 3.75 ns; scan mux output u_scan_mux_trk/u_cell/X, slow corner: pulse of 3.747 ns on clk_trk ...
   checks failed: clock-mux-timed

The lock check has nothing to compare in a clone outside the project's folder, and passed in the development
run. The record check wrote its figures, and runs/signoff.csv holds them. Among the top's checks, ``frozen``
allowed the one removed cell and the seven new registers of the tree that its ``except`` names, and ``equiv``
(against the new synthesis) and ``rtl`` (against the patched RTL) passed with ``scan_en`` at 0. Gate simulation
ran every bench run, the W1 cases among them, on the synthesized and the final netlists. The crossings check
took the hold's busy synchronizers, the held select and its reset synchronizer.

The testbench changed after 46eba2b (the Y1 and Y2 cases and the held return's two clk_ring cycles, up to
84a770f). The command's function checks, ``--only design,bench,coverage,mutants,gatesim --record``, ran again
at 84a770f on the same databases for both levels, and their figures are those in the README.

Nine of the ten own checks passed. ``check-clock-mux-return`` passed all 9,025 cases on the final netlist with
no delays, and ``check-clock-mux-return-timed`` with the sign-off SDF::

   figures: slow, u_clock_mux/u_merge/Y, 9025, 0, 3.710, 3.790, 0
   figures: slow, u_scan_mux_trk/u_cell/X, 9025, 0, 3.753, 3.747, 0
   figures: fast, u_clock_mux/u_merge/Y, 9025, 0, 3.734, 3.765, 0
   figures: fast, u_scan_mux_trk/u_cell/X, 9025, 0, 3.753, 3.746, 0

With delays the narrowest pulse of the returning select sweep is the duty-cycle miss of legal switching,
3.710 ns high at the mux output at the slow corner, and both gates were never open at once at either corner.
On release 1.1 the same run failed 825 cases at the slow corner and 779 at the fast one, with low pulses down
to 0.099 ns at the mux output.

.. table:: Release 1.1 and release 1.2

   ==========================================  ========================  ========================
   figure                                      1.1 (28600b8)             1.2
   ==========================================  ========================  ========================
   setup, slow: partition, top, flat           +0.128, +0.196, +0.196    +0.128, +0.195, +0.195
   hold, fast: partition, top, flat            +0.088, +0.031, +0.031    +0.088, +0.047, +0.046
   clk_trk insertion, skew                     3.521, 0.443 ns           3.521, 0.443 ns
   clk_fmt insertion, skew                     3.232, 0.527 ns           3.232, 0.524 ns
   mux pulse, slow: merge, scan mux, sink      3.711, 3.746, 3.611 ns    3.710, 3.747, 3.613 ns
   static drop, worst rail: partition, top     0.133%, 0.096%            0.133%, 0.095%
   power: partition, top                       22.18, 114.66 mW          22.18, 114.68 mW
   top: placed cells, cell area                27,466, 552,913 um2       27,494, 553,468 um2
   ==========================================  ========================  ========================

The release bars, ``signoff run signoff/deskew_top.toml --release``, ran on the same top database (byte for
byte that of the release run, in the development build) at 84a770f and gave ``SIGNOFF PASS deskew_top-1_2: 33
passed``, with the planted fault ``select_hold_bypass``, the select of release 1.1 put back into the patched
RTL, caught by the bench, and the record check within its 2% of runs/signoff.csv.

Views
-----

``make views`` on the release run's databases wrote and checked every view of both levels in 32 minutes on
two threads (``CHECK views PASS`` for both levels in all three modes, and ``CHECK views-gds PASS``). The
partition's views are those of release 1.1 by content hash. ``make standin-deskew_top`` routed all 544 ports
of the top's abstract with 682 VDD and 720 VSS vias on its straps, and passed. ``make check-models-fault``
caught its moved arc.

``make check-models-deskew_top`` fails, as it did on release 1.1, now at two ports::

   over native fast input hold scan_in[14] (hold_rising to clk_nat): model 0.3621 ns, flat 0.3877 ns, -0.0256 ns
   over shift slow input setup rst_trk_n (setup_rising to clk_leg, setup_rising to clk_nat, setup_rising to
   clk_scan): model 6.2132 ns, flat 6.1256 ns, +0.0876 ns

``scan_in[14]`` differs as before. ``rst_trk_n`` is new: the ECO hung the hold's reset synchronizer on a
1.2 mm branch of its net behind a ``sg13g2_buf_8`` beside the port buffer, and the model is optimistic there
by 0.088 ns, with 6.1 ns of slack. No other port moved by more than 20 ps. ``make check-models-track_quad``
gives the figures of release 1.1 (within 0.026 ns, over 20 ps only at the ports timed against ``clk_fmt``).
Both stay in ``signoff/pending``.

The kit's full deck (``signoff run signoff/deskew_top.toml -D decks=full --only drc``, four processes) was
run on the release run's GDS of 1.2 and passed in 5,293 s, under a heavier machine load than the run on
release 1.1 (3,951 s)::

   PASS  drc          3 of 3 items passed, 5293 s
           note: black boxes, not checked inside: track_quad (passed in build/signoff/track_quad/report.json)

The main rules (front and back end), the well rules and all six parts of the extra rules gave no marker.

Not run: any run with a stopped pad clock, and the release bars of the partition, which did not change.
