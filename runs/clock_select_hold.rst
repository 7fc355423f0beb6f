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
0.050 ns. The review's row was right, so the change is made.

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
