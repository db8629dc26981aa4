compact-04: bank clocks padded in the ECO of the compact die
============================================================

Run compact-03 met every target of the compact die but one of its own checks: its clk_sys
skew over registers and bank clock pins was 0.626 ns against 0.5 ns, because the clock pins
of banks 2_3 and 2_1 came out 0.2 to 0.3 ns earlier on the extracted wires than the tree
step's estimate had put them. This run redid the ECO on run compact-03's routed database with
a new first step after the electrical one, ``bank_clock`` (``flow/eco_step.tcl``), and took the
level again through its final stage, views and sign-off, by ``make compact-signoff`` in the
working tree at seven threads. Nothing before the ECO was redone: every stage up to the
routed database kept its checksum.

The step reads the latest clk_sys register arrival at slow on the extracted wires and puts
``sg13g2_buf_2`` stages at each bank clock pin that leads it by more than 0.45 ns, one stage
for each 0.09 ns missing. It judges ``A_CLK`` and ``A_BIST_CLK`` apart, because the tree step
had put a buffer ahead of ``A_BIST_CLK`` alone: its first attempt padded both pins of a bank
together and stopped on that (``ODB-1200``). The step may cost hold at the padded banks'
inputs, which the hold step after it repairs, so the ECO keeps it unless setup, slew,
capacitance or fanout get worse::

    pad_bank_clocks: u_buffer.u_bank_2_1.u_macro/A_CLK at 2.490 ns, 1 buffers toward 2.556 ns
    pad_bank_clocks: u_buffer.u_bank_2_3.u_macro/A_CLK at 2.382 ns, 2 buffers toward 2.556 ns
    pad_bank_clocks: u_buffer.u_bank_2_3.u_macro/A_BIST_CLK at 2.537 ns, 1 buffers toward 2.556 ns
    pad_bank_clocks: latest register 3.006 ns, 4 buffers
    eco step2-bank_clock: setup -0.248 setup_tns -1.141 hold -0.040 hold_tns -0.132 slew 0 capacitance 0 fanout 0
    eco step2-bank_clock: kept

================================  ==================  ==================
figure (slow unless named)        compact-03          compact-04
================================  ==================  ==================
ECO steps                         electrical, setup,  electrical,
                                  hold, electrical    bank_clock, setup,
                                                      hold, electrical
setup after the ECO               +0.064 ns           +0.064 ns
hold after the ECO (fast)         +0.032 ns           +0.032 ns
clk_sys skew, func                0.626 ns            0.438 ns
earliest clk_sys clock pin        2.380 ns (bank      2.568 ns
                                  2_3 ``A_CLK``)
latest clk_sys clock pin          3.006 ns            3.006 ns
delay cells                       235                 237
================================  ==================  ==================

The same change of the ECO scripts left release 1.2's ECO as it was: its ECO stage, rerun in
the working tree with the new scripts and settings, gave the checksum of release-1.3's
``build/backend/eco.odb``.

Sign-off and own checks
-----------------------

``signoff run`` on ``signoff/saffron_dbg_compact.toml``: 29 checks pass (DRC, LVS, antenna, IR,
timing in func, shift and mbist at slow, typical and fast, and the goal ``die_area_um2`` at
2,046,371 um2 against 2,050,000), and the record check fails because ``runs/signoff.csv`` has
no row for the level yet. A second run of the command on the same build with ``--record``
gave SIGNOFF PASS (29 checks pass; record written, 25 figures in ``runs/signoff.csv``, the
level's first rows). Mutants: 27 of 30 and 19 of 20, with survivors 6, 25, 28 and 104 as
on release 1.2's level.

=====================  =========================================================================
check                  result
=====================  =========================================================================
clock gating           PASS, 97.2% (4,348 of 4,471 flops)
X after reset          PASS
scan shift             PASS, 8 chains, banks quiet in shift (12 of 12)
power                  PASS: full load 24.198 mW, watch-only 8.760 mW (36.2%), idle 1.819 mW
                       (7.5%), MBIST 13.661 mW; IR 0.516% scaled (sign-off's 0.267% at
                       45.696 mW); MBIST on the netlist in 11,268 cycles
clock tree report      PASS: clk_sys skew 0.438 ns, tck 0.138 ns, 237 delay cells, idle
                       1.819 mW, watch-only 36.2%
spare report           PASS: 756 spare logic cells (2.55%), farthest logic cell 127.3 um
TopMetal2, clock slew  PASS (131.4 ps at bank 0_3's ``A_CLK`` at typical)
views                  PASS
estimate correlation   PENDING, 0.196 ns among the ten worst bank paths (row
                       ``compact_bank_correlation``), the same database as run compact-03's
checksums              written, 24 stage outputs
=====================  =========================================================================

Before and after
----------------

Func mode, slow corner, sign-off's parasitics unless the row says otherwise; power is the own
power script's at typical on the bench's activity. Release 1.3's column is run release-1.3's
(release 1.2's level, whose layout release 1.3 keeps but for 34 nets).

==================================  ================================  ================================
figure                              release 1.3                       compact die (compact-04)
==================================  ================================  ================================
die                                 1,892.64 x 1,273.86 um,           1,752.00 x 1,168.02 um,
                                    2,410,958 um2                     2,046,371 um2 (84.9%)
core                                1,872.48 x 1,251.18 um            1,731.84 x 1,145.34 um
utilization of the core (sign-off)  64.7%                             76.3%
cells in the rows, final            44.9%                             61.4% (south 63.9%, column
                                                                      62.8%, channels 49.7%)
setup, slow; hold, fast             +0.149 ns; +0.031 ns              +0.064 ns; +0.032 ns
hold, slow                          +0.090 ns                         +0.122 ns
setup, fast                         +0.677 ns                         +0.636 ns
ECO start                           -0.228 ns (5 endpoints)           -0.256 ns (7 endpoints)
worst port budget slack             +0.149 ns (``jtag_tdo``)          +0.064 ns (``jtag_tdo``)
wire length, vias                   2,487,479 um, 241,540             2,375,996 um, 252,546
logic cells                         543,599 um2                       543,449 um2
spares, decap                       15,241 um2, 282,324 um2           11,757 um2, 124,392 um2
decap capacitance                   786.5 pF                          345.7 pF
IR drop, sign-off and scaled        0.295%, 0.567%                    0.267%, 0.516%
clk_sys skew, tck skew              0.455 ns, 0.278 ns                0.438 ns, 0.138 ns
delay cells                         249                               237
power full, watch-only, idle        24.148, 8.913, 1.852 mW           24.198, 8.760, 1.819 mW
power MBIST                         14.57 mW                          13.661 mW
run time                            about 195 minutes to sign-off     135 minutes from floorplan to own
                                    (release-1.3's 105 and 90)        checks in run compact-03, seven
                                                                      threads beside other runs; 102
                                                                      minutes from the ECO on here
==================================  ================================  ================================
