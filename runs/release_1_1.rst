Release 1.1 rebuilds
====================

Release 1.1 moves every timing reader onto the PDK's own Liberty of the standard cells, revision 0.1.4, where
release 1.0 had read the flow platform's copy, revision 0.1.3. Revision 0.1.4 gives each input pin a range of
capacitance, and its cell footprints are renamed (``a21o`` for ``AO21``, ``buf`` for ``BU``). The same rebuild
carries the partition's insertion read from its own views, the top's GDS merge through the partition's shell,
and the views read as the chip will. The RTL is that of release 1.0. Four clean rebuilds were started, each
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone with an empty ``build/``.

First candidate, commit 44964f2
-------------------------------

The first candidate ran to its end in 93 minutes and failed at both levels::

   SIGNOFF FAIL track_quad (not signed off): 28 passed; failed: electrical
     fail slew/native/slow_1p08V_125C: 6 pins over; worst u_track1/u_writer/write_data[11]$_DFF_PN0_/D 2.545 ns (at most 2.507)
   SIGNOFF FAIL deskew_top (not signed off): 28 passed; failed: slack, levels
     fail hold/shift/fast_1p32V_m40C: -0.012785 ns (at least 0), ring_in_data[0] to u_register_ring/in_data[0]$_DFF_PN0_/D
   CHECK flat-timing FAIL hold -0.066 ns in shift at the slow corner; hold -0.025 ns in shift at the fast corner

The partition's six pins lie on two nets that two cells of ``u_track1``'s dropout sequencer drive to the
queue writer, each with an antenna diode. Their extracted load stayed under the capacitance limit, which is
all that the ECO stage looked for, while the slew at the far end broke the limit under the new pin
capacitances. The ECO stage now names the driver of every net over its slew limit on the same extracted wires
(commit c1bcd3b). On this candidate's routed partition it named both drivers, beside ``data_ready`` for load.

The top's miss and the three flat ones are the ring's input ports in shift mode. The flow's reading of shift
mode leaves every port to the native mode, because a session of two corners places the reference pin of the
ports' budgets wrongly, so no step of the flow had repaired them. The ECO stage now reads shift mode alone at
the fast corner, as sign-off does, and adds its endpoints within ``ECO_HOLD_MARGIN`` to the hold list (commit
49aba6e). On this candidate's routed top it named the seven ring input flops (worst -0.04 ns in that session)
and nothing in the partition.

Second and third candidates
---------------------------

The second candidate (c1bcd3b) was stopped in the partition's route, when the reading of the top's models
found that both levels wrote their models with the constraints' 20 fF output load counted in
(``runs/deskew_top_models.rst``). Both levels' constraints now leave that load out of timing views, which
changes the partition's models that the top's flow reads. The third (9143865) was stopped in the top's
placement for the shift-mode ECO above.
