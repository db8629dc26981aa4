Sign-off scripts
================

The sign-off command judges the bench, equivalence, timing, layout and power of the routed
block. Four targets of the specification and the MBIST pass on the final netlist lie outside
what it measures, and the scripts in ``signoff/scripts/`` cover them: clock gating depth, the
state of the control outputs after reset, the scan chains, the power of the three workloads
and the MBIST run. Each script takes the netlist to judge as its first argument, prints its
figures, ends with a line ``PASS`` or ``FAIL`` and exits with 1 on a failure. A script that
cannot read its input, build its bench or find a section of a report fails as well.

The gate-level simulations use Icarus with the kit's cell models and the SRAM models with
``FUNCTIONAL`` defined. The power script uses Verilator, because the top-level testbench needs
more SystemVerilog than Icarus supports. Run folders default to ``build/own_scripts/``, and
to ``build/power/`` for the power script.

Shared parts:

* ``netlist.py`` reads a flat gate-level Verilog netlist (Yosys or OpenROAD output) and the
  kit's Liberty, and gives each net its driver and loads. It also finds the spare and
  revision cells (below), so that every script that walks the netlist counts them alike.
* ``gatelevel.py`` writes a run-time copy of the kit's cell models in the run folder, builds
  an Icarus bench and runs it. In that copy every flop and latch output has a delay of
  0.1 ns. With the kit's zero-delay models a flop on a deeper clock branch sees its edge some
  delta steps after a flop on a shallower branch has changed, and takes the new value, so
  shifted bits get lost behind a clock tree. The clock gates keep zero delay, so every branch
  still ends in the same time step.

Spare and revision cells
------------------------

From release 1.2 the flow places groups of spare cells after global placement. A spare is an
instance whose name begins with ``spare_`` followed by its group number (``spare_07_nand2``,
``spare_07_tie_low_0``). The reader in ``netlist.py`` reports a fault when:

* a name has no group number, or the cell is none of ``nand2``, ``nor2``, ``and2``, ``or2``,
  ``xor2``, ``xnor2``, ``a21oi``, ``o21ai``, ``inv``, ``buf``, ``mux2``, ``sg13g2_dfrbp_1`` and
  ``tielo``,
* a group lacks one of ``nand2``, ``nor2``, ``and2``, ``or2``, ``mux2``, ``sg13g2_dfrbp_1``
  and ``tielo``, or has inverters or buffers of fewer than two drive strengths,
* an input of a spare (the flop's ``D``, ``CLK`` and ``RESET_B`` included) is not driven by a
  tie-low cell of its own group, or such a tie cell drives anything outside the group,
* an output of a spare has a load, reaches a port or feeds an assign.

A spare flop is then on no clock tree and in no scan chain, and its ``Q`` is held at 0 by its
reset.

A spare that a metal ECO has connected breaks the last two rules on purpose. Such a spare is in
use: one of its inputs is on a net that no tie cell of its group drives, or its output has a
load (for a tie cell, a load outside its group). The clock gating, X, scan shift and power
scripts take ``--spares-in-use FILE``, a list of instance names one a line, as the ECO script
writes it. Exactly the listed spares may then be in use, and they count as logic: a spare flop
in use must be clocked from a port and sit on a chain like any other flop. A spare in use that
is not listed, a listed name that is no spare and a listed spare that is still tied and open
are faults. Without the option every spare must be idle, as in release 1.2.

On a scratch copy of release 1.2's final database with ``spare_00_nand2_1/A`` moved from its
tie net to ``test_mode``, the clock gating script, the scan trace (``--trace-only``) and the
power script's cell count (``--cells-only``) failed without a list, with an empty list and
with a list naming ``spare_01_nand2_1``, and passed with ``spare_00_nand2_1`` listed. The X
script failed without the list and passed with it. With
``spare_00_dfrbp_1/D`` moved instead and listed, scan shift failed on ``1 flops on no chain``
and clock gating on a flop clocked from ``spare_00_tielo_0``.

Four bits of the IDCODE version field come from pairs of tie cells,
``u_tap.u_revision_<n>.u_tie_high`` (``sg13g2_tiehi``) and ``u_tap.u_revision_<n>.u_tie_low``
(``sg13g2_tielo``), n = 0 to 3, of which exactly one drives a load. The reader reports a fault
when a pair is incomplete, a cell is of the other kind, both or neither cell of a pair drive,
or any other instance name begins with ``u_tap.u_revision_``, and it gives the version that
the driving cells set. ``--revision-bits`` of the X and power scripts changes the number of
pairs. Release 1.1 has none, so those scripts fail on it by default and pass with
``--revision-bits 0``.

Each rule was seen to fail on a scratch copy of release 1.1's final netlist with one hand-made
spare group of 13 cells (two tie-low cells, ``nand2``, ``nor2``, ``and2``, ``or2``, ``xor2``,
``inv_1``, ``inv_4``, ``buf_1``, ``buf_4``, ``mux2`` and ``dfrbp``) and four revision pairs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - fault reported
   * - the group's flop left out
     - ``spare group 00 lacks dfrbp``
   * - the spare flop's ``CLK`` on ``clk_sys``
     - ``spare_00_dfrbp/CLK is not tied low by a tie cell of group 00``
   * - the spare ``nand2`` read by a new buffer
     - ``spare_00_nand2/Y is not open, it drives stray_reader/A``
   * - the flop's ``RESET_B`` on a new tie-high cell of the group
     - ``spare_00_tie_high is a sg13g2_tiehi, which is no spare cell`` and
       ``spare_00_dfrbp/RESET_B is not tied low by a tie cell of group 00``
   * - both cells of revision bit 2 driving
     - ``revision bit 2: 2 of its two tie cells drive a load, expected exactly one``
   * - release 1.1 itself
     - ``no revision tie cells, expected 4 pairs u_tap.u_revision_<n>.u_tie_high and u_tie_low``

Clock gating
------------

``clock_gating.py NETLIST`` traces the clock pin of every flop back through buffers,
inverters and assigns to a clock port, counting the ``sg13g2_slgcp_1`` gates on the way. The
gate nearest the port, the two trunk gates (``u_observe_gate``, ``u_trace_gate``) aside, is
the root gate of that branch, and the unit is the first part of its instance name
(``u_capture``, ``g_addr_cmp[3]``). A flop whose own name has no unit takes the unit of its
root gate. The flops below each trunk gate are counted, and a trunk gate with none below it
fails the check (on release 1.1's netlist, which has no trunk gates, it fails on both).

It reports the flops behind 0, 1 and 2 or more gate levels, the root gates of each unit and
the ungated flops by unit. It fails when:

* fewer than 90% of the flops are behind a gate,
* no flop sits behind two gate levels,
* a unit of the specification's clock gating table has no root gate (``u_encoder`` needs
  three, for the delay line, the encoder and the timestamp),
* the netlist does not hold 6 to 12 address comparators and 4 data comparators,
* a clock is driven by anything but a port, a buffer, an inverter or a clock gate.

The mailbox, the TAP and the reset synchronisers have no root gate in the table and are not
judged for one.

Spare flops are clocked by a tie cell of their group, so they would count as ungated flops
clocked from a cell. They are taken out before the trace, printed as a class of their own
with their count and group count, and left out of the 90% figure. The check also fails on any
fault of the spare reader. A flop that is not a spare and is clocked from a tie cell still
fails as a clock driven by a cell.

On the final netlist of release 1.0 (run release-1.0):

===============================  =========
figure                           value
===============================  =========
flops                            4,471
behind a gate                    4,348 (97.2%)
behind two gate levels           3,177
behind no gate                   123
ungated in ``u_mailbox``         88
ungated in ``u_tap``             22
===============================  =========

Every unit of the table has its root gate. The twelve SRAM clock pins sit behind two levels.
Release 1.1 gives the same figures. Its tree step adds 111 gates whose ``GATE`` and ``SCE``
are tied high, so that every branch passes the same number of gates, and the script counts
them as buffers. Counted as gates, they would have put every flop but the two TDO flops
behind a gate.

Release 1.1's final netlist gives the same figures with ``spare flops, left out of the
figure: 0 in 0 spare groups``. The scratch copy with one spare group gives 4,471 flops, 97.2%
behind a gate and 1 spare flop (``spare_00_dfrbp``), and passes. A second copy with a flop
outside the spare groups, clocked from a tie cell, fails with ``1 flops are clocked from cell
sg13g2_tielo extra_tie, not from a clock port``.

Seen to fail on two scratch copies of an earlier synthesized netlist (4,310 flops). With the trigger's branch fed from
``clk_sys`` instead of its root gate, it reported ``u_trigger has 0 root gates, needs 1``.
With every encoder flop clocked straight from ``clk_sys``, it reported 83.2% of flops behind
a gate and ``u_encoder has 2 root gates, needs 3``.

Control outputs after reset
---------------------------

``xprop_sim.py NETLIST...`` builds ``xprop_tb.sv`` around the netlist in Icarus. Every flop
starts unknown, both clocks run (clk_sys at 8.333 ns, TCK at 50 ns), and after three TCK
cycles both resets are asserted together for their minimum length, two cycles of their own
clock. After the release every input is driven with known values. The bus carries random
transfers, with reads but no writes in the mailbox window, and TMS walks the TAP through
random states with TDI low. Packets are kept out of the run because a buffer read returns
unwritten bank contents, which are unknown for a reason that has nothing to do with reset.
The run lasts 3,000 clk_sys cycles.

The judged outputs are the ones that something outside acts on at any time:

* ``halt``, ``dma_freeze`` and ``timer_freeze`` stop the CPU, the DMA and the timers,
* ``mbox_hrdata`` goes to the CPU's read mux and is driven to zero outside a window read,
* ``jtag_tdo_oe`` drives the board's TDO line,
* ``jtag_tdo``, sampled by the host while the enable is high, comes from a reset flop.

The clk_sys outputs are sampled on the falling edge of clk_sys and the TDO pair on the rising
edge of TCK. ``scan_out`` is not judged, since it is read only in shift after a chain flush.
Any unknown sample fails the run. On the final netlist of release 1.0 every output was known
in all of its 3,013 (clk_sys) and 500 (TCK) samples.

Seen to fail on a scratch copy with the reset pin of the ``halt`` flop tied high: ``halt`` was
unknown in 3,013 of 3,013 samples, because the cross-trigger root gate stays closed and the
flop keeps its unknown start.

The script also reads the netlist for the spare and revision cells, prints their counts and
the version that the revision pairs set, and fails on any fault of the reader. Every spare
flop's ``Q`` and every revision tie output is sampled with the clk_sys outputs by a module
that the script writes into the run folder (``xprop_tied.sv``) and that reaches the cells by
name. A spare ``Q`` must be 0, since its reset is tied low, and a tie output must hold its own
level. One wrong or unknown sample fails the run.

On release 1.1's final netlist the outputs give the figures above, with no spare cell and no
revision pair. The run fails by default on ``no revision tie cells`` and passes with
``--revision-bits 0``. On the scratch copy with one spare group and four pairs it passes::

    spare cells: 13 in 1 groups, 1 of them flops with the reset tied low
    revision tie cells: 8 for 4 bits, version 0001
    revision cells 8 samples 3013 wrong 0, last 10101010
    spare_q cells 1 samples 3013 wrong 0, last 0

With the spare flop's ``RESET_B`` on a tie-high cell, its ``Q`` stayed unknown, since the flop
is never clocked: ``the spare_q cells were off their fixed level in 3013 of 3013 samples``.

``--order system_first`` asserts the TAP reset only eight clk_sys cycles after ``rst_sys_n``
is released. The clk_sys side of the host-to-core FIFO then synchronises an unknown write
pointer from the tck side, the decoder takes unknown words, and ``halt``, the freezes and
``mbox_hrdata`` stay unknown after the TAP reset too. The default run does not use this
order, and the case is open (see the end of this note).

Scan shift
----------

``scan_shift_sim.py NETLIST`` first traces every chain from its ``scan_in`` bit. From a net it
follows buffers, inverters, assigns and lockup latches to the ``SCD`` pin of exactly one scan
flop or to one ``scan_out`` bit, and continues from that flop's ``Q``. It reports the length
of each of the 8 chains, its clock and the number of falling-edge flops, and computes the
number of shift cycles from the clock edge of each stage. It fails when:

* the netlist does not have exactly 8 scan inputs and 8 scan outputs, or fewer than 8 chains
  end on a scan output,
* a chain breaks (no next stage, or more than one),
* a flop is on two chains, or on none without being a spare flop,
* a spare flop is on a chain, or the spare reader reports a fault,
* a falling-edge flop follows a rising-edge one,
* a chain flop takes its scan enable from anything but ``scan_en``,
* the netlist does not hold exactly 12 SRAM banks (``--banks``).

Every cell with a flop in its Liberty (an ``ff`` group), scan flop or not, must be on a chain.
Up to release 1.1 that was the whole rule, so a spare flop, which has no scan pins, would have
failed as a flop on no chain (``1 flops on no chain, for example spare_00_dfrbp`` on the
scratch copy with one spare group). The script now prints the flops on chains, the spare flops
outside them and the other flops outside them, and only the last fail.

It then builds ``scan_shift_tb.sv`` in Icarus with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 50 ns from one process. Each chain gets its own phase of a 192-bit pattern
(alternating bits, a walking one and a walking zero), and every ``scan_out`` bit is compared
in every cycle after the chain's shift count. A single mismatch fails the chain.
``--trace-only`` stops after the trace.

In shift the SRAM banks must stay disabled with their clocks stopped, whatever the scan data
in their enable flops. The script writes a module into the run folder
(``scan_shift_banks.sv``) that puts a monitor of the bench on the pins of every bank, reached
by name. Over the whole run the monitor counts the rising edges of ``A_CLK`` and
``A_BIST_CLK``, a change from 0 to unknown included, and the cycles in which ``A_MEN``,
``A_WEN``, ``A_BIST_MEN``, ``A_BIST_WEN`` or ``A_BIST_EN`` is high or unknown at any time from
the first rising edge of ``clk_sys`` on. Before that edge the netlist is still settling from
time zero, when every net starts unknown, and on release 1.2's netlist every bank showed one
such cycle there and none after. One edge or one counted cycle fails the bank, and a bank
without a report fails the run.

The chains are stitched in the back end, so the script was tested on a hand-made netlist of
26 ``sg13g2_sdfrbpq_1`` flops in 8 chains, with a clock-gated chain, a buffer on a scan input,
a lockup latch and a tck chain whose head flop is on the inverted clock. It passed, and it
failed on these scratch copies:

==================================================  ==============================================
change                                              result
==================================================  ==============================================
one ``SCD`` tied low                                chain 2 broken, 7 complete chains, 2 flops on none
one ``scan_out`` assign removed                     chain 5 broken, 7 complete chains
the clock gate's test enable tied low               tracer passes, chain 1 does not shift its pattern
one flop's ``SCE`` on a functional net              scan enable not from ``scan_en``
``scan_in`` and ``scan_out`` widened to 9 bits      9 scan inputs, chain 8 broken and empty
==================================================  ==============================================

We also wrote netlists from two trial databases of the back end, one after stitching and one
after clock tree synthesis, both of an early netlist with 5,957 flops. The 8
chains held 838 to 839 flops on clk_sys and 90 on TCK (two falling-edge flops at its head, so
89 shift cycles). Every flop was on a chain, and every chain shifted its pattern without a
mismatch. With ``--q-delay 0`` the netlist after clock tree synthesis failed chains 0 to 6
from their first compared cycle, which is the loss that the output delay of the models
prevents.

On the final netlist of release 1.0 every flop is on a chain, and every chain shifted its
pattern without a mismatch:

=====================  ======  ===============  ============
chains                 flops   clock            shift cycles
=====================  ======  ===============  ============
0 to 3                 603     ``clk_sys``      603
4 to 6                 604     ``clk_sys``      604
7                      247     ``jtag_tck``     246
=====================  ======  ===============  ============

Release 1.1 gives the same chains and ``flops: 4471, on chains 4471, spare flops outside the
chains 0 (of 0 spare groups), other flops outside the chains 0``, and every chain shifts its
pattern, but the run now fails on the banks, as expected before the RTL of release 1.2. The
bank gates take ``scan_en`` as their test enable, so every bank is clocked in each of the 988
shift cycles while its enables carry scan data:

=============================  ======  ==========  ==============  ==========================
bank                           A_CLK   A_BIST_CLK  enabled cycles  enables seen high
=============================  ======  ==========  ==============  ==========================
``u_buffer.u_bank_0_0``        988     988         853             all five
``u_buffer.u_bank_0_1``        988     988         827             all five
``u_buffer.u_bank_0_2``        988     988         825             all five
``u_buffer.u_bank_0_3``        988     988         841             all five
other eight banks              988     988         825 to 853      all five
=============================  ======  ==========  ==============  ==========================

::

    error: u_buffer.u_bank_0_0.u_macro clocked in shift: 988 A_CLK and 988 A_BIST_CLK rising edges, the first at 25.0 ns
    error: u_buffer.u_bank_0_0.u_macro enabled in shift in 853 cycles (A_MEN A_WEN A_BIST_MEN A_BIST_WEN A_BIST_EN)

A scratch copy of release 1.1 with the seven clock and enable pins of every bank on one new
tie-low cell passes with all 12 banks quiet, and fails on one bank alone when that bank's
``A_WEN`` is connected again (``u_buffer.u_bank_1_2.u_macro enabled in shift in 498 cycles
(A_WEN)``). The same copy with one spare group and a second flop outside the chains, tied like
a spare but not named as one, fails with ``1 flops on no chain, for example extra_flop``.

Workload power
--------------

``power_workloads.py NETLIST [--spef FILE]`` measures four bench runs on a netlist:
``test=workload`` (full load), ``test=watch``, ``test=idle`` and ``test=mbist``. NETLIST is
gate-level Verilog or an OpenROAD database. From a database the script writes two netlists
into its run folder (``build/power/`` unless ``--folder`` names another): one with every cell,
which it counts, and one for simulation without the cells that have no logic model. Those are
the cells that the Liberty marks as filler or decap or that drive nothing (fill, decap and
antenna diode cells), and they are left out with ``write_verilog -remove_cells``. A Verilog
netlist that holds any of them fails before the build. ``make signoff`` runs the script on the
final database with the typical SPEF::

   /usr/bin/python3 signoff/scripts/power_workloads.py build/backend/final.odb --spef build/backend/final.spef \
       --signoff-report build/signoff/saffron_dbg/report.json

The bench runs in Verilator. The cell models come from the kit's Liberty through Yosys, with
a model of our own for ``sg13g2_slgcp_1``, whose Liberty has no function. The banks use the
``[[macro]]`` model of ``signoff/saffron_dbg.toml`` (``tb/sram_bank_model.sv``) around the
kit's behavioural core, as in sign-off's gate-level runs. The kit's own wrapper must stay out,
because the bench checks the bank enables through that model and fails without it. Three
settings matter:

* Every flop output has a delay of 0.1 ns, as in the Icarus benches. With zero-delay flops the
  full-load run read four trace words back as zero on the netlist after clock tree synthesis,
  and passed on the stitched netlist of the same database before the tree.
* The C++ is compiled at ``-O1``. At Verilator's default ``-Os`` the compiler spent over ten
  minutes on the bench's main process, which Verilator turns into one long coroutine. At
  ``-O1`` the build takes about three minutes on four cores.
* ``--trace-underscore`` keeps the netlist's ``_NNNNN_`` nets in the VCD. Without it only 44%
  of the pins had activity.

Each run is made twice. The first run must end with ``BENCH PASS`` and gives the measurement
window from its ``FIGURE NAME_start_ns`` and ``FIGURE NAME_end_ns`` lines. The second stops at
the window's end and writes a VCD of the window through ``power_window.sv``. The bench prints
no window for MBIST, so ``power_window.sv`` watches the ``A_BIST_EN`` net of the first bank,
and the window runs from its rise to its fall, which is the whole march.

``power_report.tcl`` reads the netlist, the functional constraints of ``design.json`` and the
VCD under the scope ``saffron_dbg_tb/dut`` at the typical corner. It reads a copy of the VCD
without real value changes, because OpenSTA's reader takes the code of a skipped real variable
for a time stamp when the code begins with ``#`` and stops (the compact die's first build in
run release-2.0). The SRAM estimate reads the whole VCD. A SPEF is read when one is
given. From a database without a SPEF, OpenROAD estimates the wires from placement, with
propagated clocks, because clock nets get no wire estimate while their clocks are ideal. From
Verilog without a SPEF, OpenSTA counts pin loads only. Every figure without a SPEF is an
estimate, and the output says so. Standard-cell power is OpenSTA's total less the twelve SRAM
instances. The report lists the pins without activity and checks that every bank input has
activity from the VCD. On release 1.0 the only pins without activity were the 192 antenna
diodes, which the simulation leaves out.

``power_report.tcl`` also walks both clock trees from their ports through buffers, inverters,
delay cells, muxes and clock gates, and sums OpenSTA's power of those cells. OpenSTA books the
switching power of a net on its driver, so the sum holds every clock net but the two port
nets. The script writes the figures of each workload to ``clock_tree_power.json`` in its run
folder, where the clock tree report reads them. On release 1.0 the sum agreed with OpenSTA's
own clock group to within 10 nW in every workload.

SRAM power
~~~~~~~~~~

SRAM power is an estimate in every case. The kit's typical Liberty of
``RM_IHPSG13_1P_512x32_c2_bm_bist`` is its only source, and that Liberty holds no more than
scalar internal energies per pin transition, each under a ``when`` condition on the enables,
and a cell leakage of 198 nW. A clock edge costs 42.3 pJ for a write, 36.0 pJ for a read and
47.6 pJ with both enables high. An address, mask or data bit costs 0.01 to 0.12 pJ.

We do not take OpenSTA's figure for the banks. OpenSTA weighs each ``when`` condition by the
product of its pins' duty cycles, as if they were independent. A bank's clock runs only while
its own ``A_MEN`` is high, and MBIST never raises ``A_BIST_WEN`` and ``A_BIST_REN`` together,
so OpenSTA gave 7.58 mW for full load and 46.25 mW for MBIST on route-02. The script instead
reads every bank pin from the VCD and, at each transition, adds the energy of every table
whose condition holds on the pin levels just before it. That gave 20.14 and 56.95 mW. A full
load writes one word per cycle into four banks, 42.3 pJ x 120 MHz x 4 = 20.3 mW, which agrees.
OpenSTA's figure is still printed beside the estimate.

OpenSTA gives the bank outputs no activity, so the 384 ``A_DOUT`` nets (about 6 fF each) carry
no switching power in either figure. They toggled 1,728 times in the MBIST window, which is
below 0.1 uW.

Cell classes
~~~~~~~~~~~~

Before the build the script splits the cells of the counted netlist by class, with the area
of each from the typical Liberty: spares (every cell of a spare group, its tie cells
included), decap, other physical cells (fill, taps and antenna diodes) and logic, which is the
rest and holds the revision tie cells. The SRAM macros are listed apart. It prints the counts
of spare, revision and decap cells. ``--cells-only`` stops there.

The power report also sums the power of three groups of each workload: the cells named
``spare_*``, the cells named ``u_tap.u_revision_*`` and the ``sg13g2_decap_*`` cells. The
script prints their leakage in the full-load window against the standard-cell leakage
(OpenSTA's total leakage less the banks'). Leakage hardly changes between the workloads, so one
window stands for all.

On release 1.1's final database, with no spare, revision or decap cell:

===============  =======  ===========  ============
class            cells    area (um2)   of cell area
===============  =======  ===========  ============
logic            29,627   545,833      43.8%
spares           0        0            0%
decap            0        0            0%
other physical   65,317   700,197      56.2%
SRAM macros      12       956,639      -
===============  =======  ===========  ============

The other physical cells are the fill cells and the 291 antenna diodes. Standard-cell leakage
in the full-load window is 7.602 uW.

We also ran the script on a scratch copy of release 1.1's database with one spare group of 13
cells, three ``sg13g2_decap_4`` and three ``sg13g2_decap_8`` cells and four revision pairs,
each driving tie cell feeding a buffer. The netlist for simulation held no decap cell, every
run passed with the workload figures of release 1.1, and the script passed:

==========  =====  =========  ===================  ========================
group       cells  area um2   leakage, full load   of standard-cell leakage
==========  =====  =========  ===================  ========================
spares      13     170.6      2.1 nW               0.03%
revision    8      58.1       0.5 nW               0.01%
decap       6      59.9       3.6 nW               0.05%
==========  =====  =========  ===================  ========================

The revision cells are counted within logic, whose area rose by 87.1 um2 with the eight tie
cells and four buffers.

Checks and results
~~~~~~~~~~~~~~~~~~

The script prints a table of the window, standard-cell power, the SRAM estimate, the total,
both ratios to full load, OpenSTA's SRAM figure and the annotated pins, then PASS or FAIL for
each check. The targets of the specification hold standard-cell power, and so does the
script. The ratio with the SRAM estimate is printed for information. It fails when:

* a run does not pass on the netlist, prints no window or leaves no VCD,
* a power report is missing or incomplete, fewer than 95% of the pins have activity, or a
  bank input has none,
* the SRAM Liberty cannot be read or a bank pin is missing from a VCD, so the SRAM estimate
  has no figure,
* idle standard-cell power is over 15% of full load, or watch-only over 40%,
* the configured sign-off workload (``[power] workload`` of ``signoff/saffron_dbg.toml``) is
  not the run with the higher total of full load and MBIST,
* a power report has no clock tree figure,
* the static IR drop scaled to the peak is over 2% of 1.2 V, or sign-off's ``report.json``
  gives no power or IR drop (see below),
* the MBIST run does not pass its own checks on the netlist (see below),
* a power report lacks the figure of a cell group, or finds another number of spare, revision
  or decap cells than the counted netlist holds,
* the spare or revision reader reports a fault. These faults are given after every other
  figure, so that the runs still report.

On release 1.0 (run release-1.0, its final netlist and typical SPEF) the script passed in
about ten minutes on four cores. Power is in mW, and every run had 99.8% of its pins
annotated:

==========  ================  =========  ===============  =====  ==========  ==========
workload    window (ns)       std cells  SRAM (estimate)  total  std ratio   total ratio
==========  ================  =========  ===============  =====  ==========  ==========
full load   13,141 to 23,824  24.82      20.14            44.96  100%        100%
watch-only  12,183 to 38,132  9.20       0.00             9.20   37.1%       20.5%
idle        3,808 to 29,241   2.14       0.00             2.14   8.6%        4.8%
MBIST       6,155 to 100,046  14.12      56.95            71.07  56.9%       158.1%
==========  ================  =========  ===============  =====  ==========  ==========

Against route-02, standard-cell power rose by 2.95 mW at full load and by 2.28 mW in
watch-only, whose ratio went from 31.7% to 37.1%, against the limit of 40%. The design gained
the address copies, the bank input drivers and the tree changes of closure in between, and the
rise has not been broken down by cell.

On release 1.1 (runs tree-01 and release-1.1), with 99.7% of the pins annotated:

==========  ================  =========  ===============  =====  ==========  ==========
workload    window (ns)       std cells  SRAM (estimate)  total  std ratio   total ratio
==========  ================  =========  ===============  =====  ==========  ==========
full load   13,141 to 23,824  23.98      20.14            44.13  100%        100%
watch-only  12,183 to 38,132  9.56       0.00             9.56   39.8%       21.7%
idle        3,808 to 29,241   3.10       0.00             3.10   12.9%       7.0%
MBIST       6,155 to 100,046  14.07      56.95            71.02  58.7%       160.9%
==========  ================  =========  ===============  =====  ==========  ==========

The balanced trees take 0.84 mW off full load with the delay cells, and add 0.35 mW in
watch-only and 0.96 mW in idle, where the trunk to every root gate copy and the padding below
the tied gates keep running. Watch-only is within its limit by 0.2 points.

MBIST is the peak workload, which matches the configured ``test=mbist``.

The script with the cell classes gives the same workload figures on release 1.1 and fails
there only on ``no revision tie cells``. Its first full run stopped in the report phase on a
variable name used twice, and the report phase was redone on that run's own simulation output
after the fix. With the power report read from release 1.1's database while the scratch copy
above was counted, each workload failed with ``the power report finds 0 spare cells, the
netlist holds 13`` and the same for the revision and decap cells.

Static IR drop at the peak
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification holds the static drop to 2% of 1.2 V at 1.25 times the peak draw. Sign-off
analyses the grid at its own power figure, 45.9 mW on release 1.0, while this script finds
71.1 mW for MBIST with the SRAM estimate. The script reads ``power_mw`` and ``ir_drop_pct``
from sign-off's ``report.json`` (``--signoff-report``) and scales the drop linearly to 1.25
times the larger of sign-off's figure and the highest workload total. It fails over 2%.

The scaling holds for a static drop in a linear grid as long as the current keeps its
distribution over the die. Most of the difference between the two figures is SRAM power,
which enters the grid at the banks, so the MBIST current is spread differently from the one
that sign-off analysed. The figure is an estimate, and the output says so. On release 1.0::

     PASS static IR drop at the peak 0.611% (7.33 mV) of 1.2 V, limit 2%: sign-off's 0.316% at 45.891 mW scaled linearly to 1.25 x 71.069 mW (MBIST with the SRAM estimate)

and on release 1.1::

     PASS static IR drop at the peak 0.600% (7.20 mV) of 1.2 V, limit 2%: sign-off's 0.312% at 46.126 mW scaled linearly to 1.25 x 71.016 mW (MBIST with the SRAM estimate)

MBIST on the final netlist
~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``test=mbist`` run of this script is the MBIST pass in simulation on the final netlist.
The bench starts March SS on all twelve banks with a packet from the host, polls
``MBIST_STATUS`` through the window until done and prints the cycle count. The script quotes the run's lines and fails when the
``FIGURE mbist_cycles`` or ``MBIST_STATUS`` line is missing, the count is outside 11,264 to
11,999 or differs from ``MBIST_STATUS[29:16]``, a fail flag is set, done is not, or the run
does not end with ``BENCH PASS``. On release 1.0 it printed::

     MBIST netlist run: FIGURE mbist_cycles 11268
     MBIST netlist run: MBIST_STATUS 2c041000
     MBIST netlist run: BENCH PASS
     PASS MBIST on the netlist in 11268 cycles (limits 11264 to 11999), fail flags 000, done 1

Failures seen
~~~~~~~~~~~~~

The checks were seen to fail on these inputs. The first three rows come from the script before
it had the bank model and the SRAM estimate.

========================================================  ==============================================
input                                                     result
========================================================  ==============================================
copy of the configuration with ``test=workload``          ``FAIL peak workload MBIST``, exit 1
netlist after clock tree synthesis                        idle 22.5% and watch-only 40.9% fail, exit 1
same netlist, flops without output delay                  full-load run does not pass, exit 1
route-02 with a SPEF path that does not exist             ``error: build/ref_final/final_missing.spef does not exist``, exit 1
route-02 with ``A_BIST_DIN[5]`` of bank 6 tied low        ``FAIL MBIST on the netlist ... fail flags 040``, exit 1
========================================================  ==============================================

The netlist after clock tree synthesis missed both ratios because the tree builder had
inserted 322 ``sg13g2_buf_16`` delay buffers to balance insertion delay across gate levels.
They switch whenever the branch above them runs, 5.83 mW at full load, and without them the
ratios were 8.8% and 31.7%. The tree is now built without latency balancing.

Open items
----------

* The bench has no window figures for its MBIST run. The BIST enable of one bank stands in.
* With the TAP reset later than the clk_sys reset, unknown tck-side FIFO state reaches the
  decoder and stays there (``--order system_first``). The specification therefore requires
  ``jtag_trst_n`` at power-on, and the standard run asserts both resets together.
* The clock gating script does not judge that the port registers sit behind equal gate depth.
  Sign-off's port skew check covers their arrival.

Spare map
---------

The views step writes ``build/views/saffron_dbg_spares.tsv``, the spare map for ECO work: a
header line naming the columns ``name``, ``cell``, ``x`` and ``y`` (``x_um`` and ``y_um`` are
read as well) and an optional ``role``, then one tab-separated row for every spare cell and
every revision cell (``u_tap.u_revision_<n>.u_tie_high`` and ``u_tie_low``) with a point of it
in um. The
view check (``scripts/check_views.py``, described in the integration notes under View check)
fails when the map is missing, lacks its header or has a line that it cannot read, and when:

* a spare or revision cell of ``backend/final.v`` has no row, or a row names neither, or a
  name is given twice,
* a row's cell differs from the netlist's,
* a point lies outside the die area of ``backend/final.def``, or off the cell as that DEF
  places it, with the cell's size from the kit's LEF.

After a metal ECO the role of every spare in use ends in ``, in use``. The ECO level writes its
map with ``eco/spare_map.tcl``, which gives the same rows as the views step and adds the mark,
and the view check finds the spares in use in ``backend/final.v`` with the rule above and fails
when a spare in use is not marked or a marked spare is idle. On release 1.2's database the ECO
map equals the views step's map byte for byte.

Release 1.1's views have no map, so the view check fails on them with
``saffron_dbg_spares.tsv: cannot check: [Errno 2] No such file or directory``. On a scratch
backend with the spare group above, written from release 1.1's database with the cell centres
in the map, it passes (``13 rows for the 13 spare cells of the netlist in 1 groups``). Scratch
maps with these changes failed:

=======================================  =============================================================
change                                   result
=======================================  =============================================================
row of ``spare_00_mux2`` removed         ``no row for the spare spare_00_mux2 (sg13g2_mux2_1) of the netlist``
header line removed                      ``the first line ... is no header of name, cell, x and y``
x of ``spare_00_nor2`` set to 2,000 um   ``lies outside the die (0, 0) to (1892.64, 1273.86)`` and off its cell
y of ``spare_00_or2`` set to 140 um      ``is off its cell, placed at (427.000, 100.000) in the DEF``
``spare_00_xor2`` given as an xnor2      ``is a sg13g2_xnor2_1 here and a sg13g2_xor2_1 in the netlist``
row for ``spare_01_nand2`` added         ``spare_01_nand2 is no spare cell of the netlist``
row of ``spare_00_nand2`` given twice    ``spare_00_nand2 is listed twice``
``spare_05_or2_1`` marked in use         ``spare_05_or2_1 is marked in use, but the netlist still has it tied and open``
spare in use, map without the mark       ``spare_00_nand2_1 is in use in the netlist, but its row is not marked 'in use'``
=======================================  =============================================================

Clock-pin slew
--------------

``scripts/check_clock_slew.tcl`` (``make check-clock-slew``, also run by ``make signoff``)
reads the final database with the corner SPEFs of the final stage, whose capacitance is scaled
as sign-off scales it, in each of func, shift and mbist with slow, typical and fast loaded. It
walks each clock from its source through buffers, inverters, clock gates and muxes and reads
the slew at every pin. The SDC sets no clock-path limit, so the check holds the clock pins of
registers and banks to the specification's 150 ps at typical and reports the worst pin at slow
and fast. A cell of another kind on a clock net, a pin without a slew or a mode in which no
pin was read fails the check.

On release 1.0, in every mode:

=========  ====================  ====================  ====================
clock      slow (reported)       typical (judged)      fast (reported)
=========  ====================  ====================  ====================
clk_sys    0.162 ns              0.107 ns              0.076 ns
tck        0.087 ns              0.054 ns              0.034 ns
=========  ====================  ====================  ====================

On route-02's final database, where sign-off had found 290 ps at 19 pins, the check fails with
the same figure::

    check_clock_slew: func typ tck: 460 pins, worst 0.2904 ns at push_word[22]$_DFF_PN0_/CLK, limit 0.1500 ns
    check_clock_slew: mode func: 38 slews over the clock-path limit: FAIL

The 38 are the rising and falling edges of those 19 pins.

Clock tree report
-----------------

``scripts/clock_tree_report.py BACKEND`` reports the clock trees of ``BACKEND/final.odb`` with
sign-off's corner parasitics ``BACKEND/final_{slow,typ,fast}.spef``. ``make signoff`` runs it
after the power script, on ``$(BACKEND_DIR)``. With several corners loaded, the timer mixes
their clock latencies, so each mode and corner gets an OpenROAD session of its own
(``scripts/report_clock_tree.tcl``). A session reads one corner's Liberty and SPEF, then the
mode's constraints with ``clock_tree_built`` set, so that the clocks are propagated, and prints
its figures as ``clock_tree`` lines. The report is printed and written to
``BACKEND/clock_tree_report.rst``, and the session logs go to ``BACKEND/logs/``. ``--report``,
``--logs``, ``--power`` and ``--pending`` name other places, and ``--jobs`` runs up to three
sessions side by side. A session takes about 15 s, and with ``--jobs 3`` the nine took under a
minute on release 1.0.

The arrival at a clock pin is its rising edge, midway between the early and the late arrival
at that corner, less the time of the source edge, as the flow's ``clock_arrival`` takes it,
but only from paths of the clock in question. For each clock, mode and corner the report
gives:

* the earliest, mean and latest arrival and the skew (latest less earliest) over every
  register clock pin and, on clk_sys, the ``A_CLK`` and ``A_BIST_CLK`` pins of the twelve banks,
* the same figures for the bank pins alone,
* the arrival of the TDO flops ``jtag_tdo$_DFF_PN0_`` and ``jtag_tdo_oe$_DFF_PN0_``.

The TDO flops are clocked by an inverted tck branch at the north pins, which runs ahead of the
tree on purpose for the half-cycle TDO budget. They are left out of the tck figures and skew.

From the database the script counts the cells of each tree, from the port through buffers,
inverters, delay cells, muxes and the ``CLK`` pin of clock gates. A gate with ``GATE`` and
``SCE`` both tied to a constant is one that the tree step adds to even out gate depth, and it
is counted apart from the functional gates. The delay cells of the netlist
(``sg13g2_dlygate4sd*``) are counted with their area, on clock nets and on data paths. The
tree power of each workload comes from the power script's ``clock_tree_power.json`` and is
given with its share of standard-cell power.

The targets are judged in func at the slow corner:

======================  ====================================  =======
key                     figure                                limit
======================  ====================================  =======
``clock_skew_clk_sys``  skew of clk_sys, banks included       0.5 ns
``clock_skew_tck``      skew of tck, TDO flops left out       0.5 ns
``delay_cells``         delay cells in the netlist            300
``power_idle_mw``       idle standard-cell power (typical)    2.14 mW
``power_watch_share``   watch-only over full load             38%
======================  ====================================  =======

The two power targets are those of release 1.2: release 1.0's idle power, and a watch-only
share under the specification's 40% that leaves room for later ECOs. They are read from the
power script's ``clock_tree_power.json``. On release 1.1's build the report fails on both
(``power_idle_mw`` 3.096 mW and ``power_watch_share`` 39.8%).

A missed target fails the report unless ``signoff/pending`` has a row under exactly its key,
and it is then printed as PENDING with its figure. A pending row under a met target is named
in the report, so that it can be removed. The report fails, whatever the pending rows, when:

* the database or a corner SPEF is missing, or a session crashes, times out or stops early,
* a mode lacks a clock, a clock has no pins, a pin has no arrival or a line cannot be read,
* the database does not hold twelve banks or both TDO flops, or a pin is on both clocks,
* a clock net reaches a cell other than a buffer, inverter, delay cell, mux, clock gate,
  register or bank, or the tree reaches another number of clock pins than the timer times,
* the power file is missing, lacks a workload or counts other tree cells than the database.

The last line reads ``clock_tree_report: PASS``, ``PENDING`` or ``FAIL``. Only FAIL exits
with 1.

On the final database of release 1.0, with the power script run on the same database, every
figure was the same in the three modes, since case analysis changes no clock path:

===============================  =================  =================
figure                           func, slow         func, fast
===============================  =================  =================
clk_sys arrival, 4,248 pins      0.946 to 3.671 ns  0.380 to 1.575 ns
clk_sys skew                     2.725 ns           1.194 ns
bank pins, 24                    2.500 to 3.055 ns  1.032 to 1.276 ns
tck arrival, 245 pins            1.074 to 1.840 ns  0.489 to 0.826 ns
tck skew                         0.766 ns           0.337 ns
TDO flops ahead of the tck mean  1.45 ns            0.65 ns
===============================  =================  =================

The clk_sys skew is the 2.725 ns of sign-off's ``clock_skew_ns``, and the tck mean with the TDO
flops counted is sign-off's 1.592 ns. The clk_sys tree holds 1,365 buffers, 111 delay cells and
164 functional gates, the tck tree 101 buffers, the TDO inverter and 9 gates, and neither has
a tied gate. The netlist holds 1,370 delay cells (22,207 um2), 111 on clock nets and 1,259 on
data paths.

==========  ============  =======  ==========
workload    std cells mW  tree mW  tree share
==========  ============  =======  ==========
full load   24.82         11.43    46.0%
watch-only  9.20          4.89     53.2%
idle        2.14          1.46     68.0%
MBIST       14.12         7.82     55.4%
==========  ============  =======  ==========

The power run reads its constraints without propagated clocks, so the tree cells see an ideal
clock edge. With propagated clocks, full load gave 11.33 mW for the tree and idle 1.44 mW,
under 1% less.

On release 1.1 (runs tree-01 and release-1.1) the report passes:

===============================  =================  =================
figure                           func, slow         func, fast
===============================  =================  =================
clk_sys arrival, 4,248 pins      2.250 to 2.695 ns  0.901 to 1.091 ns
clk_sys skew                     0.445 ns           0.190 ns
bank pins, 24                    2.250 to 2.543 ns  0.901 to 1.046 ns
tck arrival, 245 pins            1.212 to 1.401 ns  0.504 to 0.626 ns
tck skew                         0.189 ns           0.122 ns
TDO flops ahead of the tck mean  1.21 ns            0.53 ns
===============================  =================  =================

The clk_sys tree holds 2,023 buffers, 426 functional gates and 107 tied gates, the tck tree 90
buffers, the TDO inverter, 17 functional and 4 tied gates, and no delay cell sits on a clock
net. The netlist holds 230 delay cells (3,756 um2). The tree takes 10.99, 5.30, 2.43 and
7.86 mW of full load, watch-only, idle and MBIST, 45.8%, 55.4%, 78.4% and 55.8% of their
standard-cell power. Sign-off's ``clock_skew_ns`` (1.267 ns) is now the tck figure with the
TDO flops counted.

Release 1.0 misses all three targets, so the report fails on it. It was also run on these
inputs:

=========================================================  ==================================================
input                                                      result
=========================================================  ==================================================
release 1.0                                                three targets FAIL, exit 1
release 1.0, scratch pending file with the three keys      three targets PENDING, exit 0
same pending file, folder without ``final_typ.spef``       ``final_typ.spef does not exist``, FAIL, exit 1
same pending file, folder without ``final_slow.spef``      both skew targets without a figure, FAIL, exit 1
truncated ``final.odb``                                    every session exits with ORD-0054, FAIL, exit 1
power file without idle and with another tree cell count   two errors, FAIL, exit 1
=========================================================  ==================================================

Spare report
------------

``openroad -python scripts/spare_report.py DATABASE`` reads the final database and the spare
settings of ``flow/config.tcl`` (section SPARES and DECAP). ``make signoff`` runs it on
``$(BACKEND_DIR)/final.odb``. It prints the number of spare groups, the spare logic cells by
kind and the spare tie cells, the spare logic cells as a share of the logic cells (fill, decap,
antenna diodes, taps and spares left out), the logic cell farthest from a group's centre, each
revision pair with its position and the cell that drives its bit, and the decap cells with
their total capacitance and typical leakage.

It fails when:

* the database cannot be read, or a group lacks one of the cells of ``spare_cells``,
* a spare cell is resized or replaced, a spare gate or tie has no dont_touch, or a tie cell
  drives more than 8 spare inputs,
* a spare output drives a net, or a spare input (the flop's ``D``, ``CLK`` and ``RESET_B``
  included) is not on a tie cell of its group, or a spare flop is on a clock net, unless the
  spare is listed in ``--in-use FILE`` (below),
* a spare cell's supply pin is not connected,
* the spare logic cells are fewer than 2% of the logic cells, or a logic cell lies more than
  150 um from every group's centre,
* a revision cell is missing, is another cell, has no dont_touch, or the two cells of a pair
  do not abut in one row.

On scratch copies of a routed database it failed on a spare removed (``spare_05 has no
nand2_1``), on a spare output connected to a net, on a revision pair moved apart, on a spare's
VDD pin cut, and on a missing database.

With ``--in-use FILE`` the report names each spare in use with its cell and counts the idle
spare logic cells, and the 2% share is that of the idle ones, with the spares in use counted as
logic cells. Exactly the listed spares must be in use, by the rule of the netlist reader above,
and a spare in use needs no dont_touch, since the ECO has to clear it to connect the cell. On a
scratch copy of release 1.2's final database with ``spare_00_nand2_1/A`` moved from its tie net
to ``test_mode``:

=================================  ================================================================
list                               result
=================================  ================================================================
no option                          ``spare_00_nand2_1/A is on test_mode, not on a tie cell of its group``
empty file                         the same, and ``spare_00_nand2_1 is in use but not in`` the list
``spare_00_nand2_1``               PASS, ``spares in use: 1, idle spare logic cells: 979``
``spare_01_nand2_1``               ``spare_01_nand2_1 is listed ... but is still tied and open``
missing file                       ``the list of spares in use cannot be read``
=================================  ================================================================

``scripts/decap_capacitance.py`` gives the capacitance of the two decap cells that the route
stage places, from an ngspice AC analysis at 1 MHz of the kit's cell netlists with the kit's
typical models at 1.2 V (35.5 fF for ``sg13g2_decap_8`` and 17.9 fF for ``sg13g2_decap_4``).
The values are typed into ``flow/config.tcl`` (section DECAP). The script fails when ngspice
gives no capacitance for a cell.

ECO level
---------

Release 1.3 is a metal ECO on the routed database of release 1.2: bits 31 to 16 of the ID
register read the four revision tie nets of the TAP, and the version becomes 2. Its files stay
in ``eco/`` but are no longer included by the Makefile or run by CI, since the RTL now carries
the change and both dies are laid out from it. They run at commit 2f90d93, where
``make signoff`` still rebuilt release 1.2's database bit for bit and ``eco-signoff`` built
the level on it, with the sign-off configuration then at ``signoff/saffron_dbg_eco.toml``
(now ``eco/saffron_dbg_eco.toml``). The rest of this section describes the level at that
commit. The RTL, model and bench change is ``eco/revision_2.patch``
and the database change is ``eco/revision_2.tcl``. ``eco/eco.mk`` builds the level in
``build/eco`` from ``build/backend/final.odb``, and each stage is stamped with
``flow/stamp.py`` like the flow's stages:

==================  ==========================================================================
target              result
==================  ==========================================================================
``eco-source``      copies of ``rtl/``, ``tb/`` and ``model/`` in ``build/eco/src`` with the
                    patch applied (no fuzz), and a ``design.json`` there that names the copies
``eco-bench``       sign-off's design and bench checks on the patched sources, run by
                    ``make ci``
``eco-synth``       ``build/eco/synth.v``, from the patched RTL by ``flow/synth.tcl`` with
                    ``RTL_FILES`` and ``FLOW_DIR`` set, so ``build/flow`` is left alone
``eco-layout``      ``eco.odb``, ``eco_nets.txt`` and ``eco_spares.txt`` from the ECO script
``eco-final``       release 1.2's final stage with ``BACKEND_DIR=build/eco``: ``final.odb``,
                    ``.def``, ``.v``, ``_pg.v``, ``.gds``, ``.spef`` and the corner SPEFs
``eco-views``       the hand-off views in ``build/eco/views``
``eco-signoff``     the level up to its views, sign-off of ``signoff/saffron_dbg_eco.toml``
                    into ``build/signoff/saffron_dbg_eco``, then every own check of the level
==================  ==========================================================================

``make signoff`` runs ``make eco-signoff`` after release 1.2's own checks, and fails when
either level fails. ``SIGNOFF_RECORD=--record`` records both levels, the ECO level under the
name ``saffron_dbg_eco``.

The final stage only renames nets that share a cell's name and connects supply pins, so it
adds, removes and moves no cell. The sign-off configuration holds that with its ``[frozen]``
table against release 1.2's final database and with goals of zero cells added, removed,
moved and resized. It shares the limits, ``signoff/saffron_dbg.common.toml`` (macros,
modes, ports, scan, structure and crossings) and ``signoff/saffron_dbg.power.toml`` (the
feed points of release 1.2's die) with release 1.2's configuration.

The bench opens its test cases by a path from the root of the checkout, so ``tests/cases`` is
not copied and the patched ``design.json`` names the checkout's folder. The patch does not
touch it.

The views come from ``flow/views.mk`` in a second make with ``BACKEND_DIR=build/eco`` and
``VIEWS_DIR=build/eco/views``, which takes the database as it stands and rebuilds no stage.
The spare map comes from ``eco/spare_map.tcl`` instead, because the views step of release 1.2
does not mark the spares in use.

Own checks
~~~~~~~~~~

Each check runs even when an earlier one fails, with these arguments:

=========================  =====================================================================
check                      ECO level
=========================  =====================================================================
clock gating               ``build/eco/final.v --spares-in-use build/eco/eco_spares.txt``
X after reset              the same, with ``--folder build/eco/own_scripts/xprop``
scan shift                 the same, with ``--folder build/eco/own_scripts/scan_shift``
workload power and MBIST   ``build/eco/final.odb --spef build/eco/final.spef``, the ECO
                           configuration, ``build/eco/src/design.json`` (the patched bench),
                           ``--folder build/eco/power``, sign-off's report of the level and the
                           spares in use
clock tree report          ``build/eco --power build/eco/power``
spare report               ``build/eco/final.odb --in-use build/eco/eco_spares.txt``
TopMetal2                  ``build/eco/final.gds``
clock-pin slew             ``CHECK_ODB=build/eco/final.odb CHECK_SPEF=build/eco/final``, logs in
                           ``build/eco/logs``
view check                 ``build/eco/views --backend build/eco --signoff
                           build/signoff/saffron_dbg_eco``, with the ECO configuration for the
                           supply taps
=========================  =====================================================================

Last, ``build/eco/checksums.txt`` takes the checksums of the patched netlist, the ECO database
and the final views, as ``make checksums`` does for release 1.2.

Trial on a stand-in
~~~~~~~~~~~~~~~~~~~

Until the ECO script is in, the level was tried on release 1.2's build with a stand-in script
outside the repository that writes release 1.2's final database back with one added block
property and empty lists of nets and spares (``make ... ECO_SCRIPT=FILE``). No stage of
release 1.2 was redone, and the final stage gave the same netlist and GDS as release 1.2.

==================================  ============================================================
step                                result
==================================  ============================================================
patched synthesis                   20,354 cells against 20,284 for release 1.2, 47 s
sign-off design and bench           PASS, the bench in 31 s (``make eco-bench`` 34 s)
the same, release 1.2's RTL copied  FAIL in runs ``test=jtag``, ``test=window`` and
over the patched RTL                ``test=resets``: ``IDCODE after Test-Logic-Reset: expected
                                    20000001, seen 10000001``
sign-off equivalence                FAIL, as it must be without the change: ``4 of 4496
                                    registers' next states differ``, ``push_word[28]``,
                                    ``push_word[29]``, ``u_config.read_data_q[16]`` and ``[17]``
sign-off frozen                     PASS, 0 changes in all 16 items, every cell figure 0
final stage, views, own checks      3 to 4 minutes, 8 minutes and 17 minutes on four cores
clock gating, X, scan shift         PASS, no spare in use
power and MBIST on the netlist      PASS (idle 7.7%, watch-only 36.9%, MBIST 11,268 cycles)
clock tree report, spare report     PASS
TopMetal2, clock-pin slew           PASS
view check                          PASS against release 1.2's sign-off reports while the
                                    stand-in was a plain copy; with the added property it fails,
                                    as it must, on reports of another database
==================================  ============================================================

The power script read sign-off's report of release 1.2 for its IR scaling, and the sign-off
command was not run on the whole level, so these figures say nothing about the ECO itself.

Compact level
-------------

Release 2.0 has a second die, the compact die ``saffron_dbg_compact`` (Saffron-DBG
specification, section Compact floorplan), of the same RTL as the first, and
``flow/compact.mk`` builds it in ``build/compact`` by running the top Makefile again with
``LEVEL_CONFIG=flow/compact.tcl`` and the level's own folders. ``flow/config.tcl`` sources
that file last, so every stage script, and every own check that reads the flow's settings,
sees the compact settings in that make. Each stage is stamped with the sections of both
files.

========================  ======================================================================
target                    result
========================  ======================================================================
``compact-place``         synthesis to placement, the reports, ``runs/compact_placed.png``, the
                          floorplan check and the global route of the placement
``compact-ci-flow``       the flow through global placement, the placement and floorplan checks
                          and sign-off's early run, in ``make ci``
``compact-global-route``  the back end through the global-route stage
``compact-backend``       the back end to ``final.gds`` and the TopMetal2 check
``compact-views``         the hand-off views in ``build/compact/views``
``compact-signoff``       sign-off of ``signoff/saffron_dbg_compact.toml`` into
                          ``build/signoff/saffron_dbg_compact``, then every own check
========================  ======================================================================

``make signoff`` runs the compact level beside the first die's level, each at its own
thread count (eight and seven). The own checks are release 1.2's, on the level's
folders, and the estimate correlation below.

Estimate correlation
~~~~~~~~~~~~~~~~~~~~

``make bank-correlation`` (in ``flow/backend.mk``) times every bank input pin twice, setup
at slow in func. One session reads the global-route database on the stage's own estimate,
through ``flow/route_parasitics.tcl`` as the stage does. The other reads the routed database
that the ECO starts from (``eco/start.odb``) on its extraction with sign-off's rules.
``scripts/bank_correlation.py`` then lists the ten worst pins on the extraction with both
slacks, and fails when one of them differs by more than 0.05 ns or when a pin is timed in one
database only. On release 1.2's build (run trunk-09) it fails, as it must::

    u_buffer.u_bank_0_0.u_macro/A_ADDR[8]                  0.229    -0.228     -0.457
    all 1056 bank inputs: difference -0.479 to +0.771 ns, mean +0.034 ns
    bank_correlation: the 10 worst bank paths differ by up to 0.479 ns, limit 0.050 ns: FAIL
