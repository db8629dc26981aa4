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
  kit's Liberty, and gives each net its driver and loads.
* ``gatelevel.py`` writes a run-time copy of the kit's cell models in the run folder, builds
  an Icarus bench and runs it. In that copy every flop and latch output has a delay of
  0.1 ns. With the kit's zero-delay models a flop on a deeper clock branch sees its edge some
  delta steps after a flop on a shallower branch has changed, and takes the new value, so
  shifted bits get lost behind a clock tree. The clock gates keep zero delay, so every branch
  still ends in the same time step.

Clock gating
------------

``clock_gating.py NETLIST`` traces the clock pin of every flop back through buffers,
inverters and assigns to a clock port, counting the ``sg13g2_slgcp_1`` gates on the way. The
gate nearest the port is the root gate of that branch, and the unit is the first part of its
instance name (``u_capture``, ``g_addr_cmp[3]``). A flop whose own name has no unit takes the
unit of its root gate.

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
* a flop is on two chains or on none,
* a falling-edge flop follows a rising-edge one,
* a chain flop takes its scan enable from anything but ``scan_en``.

It then builds ``scan_shift_tb.sv`` in Icarus with ``test_mode`` and ``scan_en`` at 1 and both
clocks at 50 ns from one process. Each chain gets its own phase of a 192-bit pattern
(alternating bits, a walking one and a walking zero), and every ``scan_out`` bit is compared
in every cycle after the chain's shift count. A single mismatch fails the chain.
``--trace-only`` stops after the trace.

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

Workload power
--------------

``power_workloads.py NETLIST [--spef FILE]`` measures four bench runs on a netlist:
``test=workload`` (full load), ``test=watch``, ``test=idle`` and ``test=mbist``. NETLIST is
gate-level Verilog or an OpenROAD database, from which the script writes the netlist into its
run folder (``build/power/`` unless ``--folder`` names another). ``make signoff`` runs it on the
final database with the typical SPEF::

   /usr/bin/python3 signoff/scripts/power_workloads.py build/backend/final.odb --spef build/backend/final.spef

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
VCD under the scope ``saffron_dbg_tb/dut`` at the typical corner. A SPEF is read when one is
given. From a database without a SPEF, OpenROAD estimates the wires from placement, with
propagated clocks, because clock nets get no wire estimate while their clocks are ideal. From
Verilog without a SPEF, OpenSTA counts pin loads only. Every figure without a SPEF is an
estimate, and the output says so. Standard-cell power is OpenSTA's total less the twelve SRAM
instances. The report lists the pins without activity and checks that every bank input has
activity from the VCD. On release 1.0 the only pins without activity were the 192 antenna
diodes, which the simulation leaves out.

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
* the MBIST run does not pass its own checks on the netlist (see below).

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

MBIST is the peak workload, which matches the configured ``test=mbist``.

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
