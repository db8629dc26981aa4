Saffron-DBG integration notes
=============================

``saffron_dbg`` is a hard block of 1,892.64 x 1,273.86 um with twelve SRAMs, its own power
grid up to TopMetal1 and its pins on the die edge. It runs on ``clk_sys`` at 120 MHz and on
the JTAG clock from the pad ring. These notes list what the chip must provide, what it may
assume at each port and how to read the hand-off views. Port functions are in the Saffron-DBG
specification (section Ports), and the behaviour at the ports and registers is in the
Saffron-DBG interface specification.

Every figure below that is taken from a layout comes from the final database of release 2.1's
first die (run release-2.1, commit 0eac858), which sign-off passed.

Ports
-----

Budgets are the port delays of the block's constraints. A budget counts either from the mean
clock arrival at the block's registers, as sign-off defines it, or from the clock pin. Inputs
are driven by sg13g2_buf_2 and outputs load 20 fF in every mode. The slacks are sign-off's
worst path per endpoint in release 2.1, setup at the slow corner and hold at the fast corner,
each the worst of func, shift and mbist.

.. list-table::
   :header-rows: 1
   :widths: 30 7 23 16 12 12

   * - ports
     - dir
     - budget (max, min)
     - counted from
     - setup, slow
     - hold, fast
   * - **south edge**
     -
     -
     -
     -
     -
   * - ``clk_sys``
     - in
     - clock, 8.333 ns
     -
     -
     -
   * - ``rst_sys_n``
     - in
     - asynchronous, bound of 8.333 ns to its synchroniser
     - the port
     - 7.677 ns
     - not checked
   * - ``bus_haddr``, ``bus_htrans``, ``bus_hwrite``, ``bus_hsize``, ``bus_hburst``,
       ``bus_hprot``, ``bus_hmastlock``, ``bus_hwdata``, ``bus_hrdata``, ``bus_hready``,
       ``bus_hresp``
     - in
     - 4.2 ns, 0 ns
     - ``clk_sys`` mean
     - 0.131 ns
     - 0.082 ns
   * - ``mbox_hrdata[31:0]``
     - out
     - 3.7 ns, 0 ns
     - ``clk_sys`` mean
     - 2.218 ns
     - 0.155 ns
   * - ``halt``
     - out
     - 3.3 ns, 0 ns
     - ``clk_sys`` mean
     - 3.716 ns
     - 0.270 ns
   * - **east edge**
     -
     -
     -
     -
     -
   * - ``dma_freeze``, ``timer_freeze``
     - out
     - 3.3 ns, 0 ns
     - ``clk_sys`` mean
     - 3.350 ns
     - 0.321 ns
   * - **north edge**
     -
     -
     -
     -
     -
   * - ``jtag_tck``
     - in
     - clock, 50 ns or longer
     -
     -
     -
   * - ``jtag_trst_n``
     - in
     - asynchronous, bound of 25 ns to its synchroniser
     - the port
     - 20.268 ns
     - not checked
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 22.5 ns, 0 ns after the falling edge
     - ``jtag_tck`` pin
     - 1.057 ns
     - 24.602 ns
   * - ``jtag_tdo``, ``jtag_tdo_oe``
     - out
     - 22.5 ns, 0 ns, launched on the falling edge
     - ``jtag_tck`` pin
     - 0.146 ns
     - 25.206 ns
   * - **west edge**
     -
     -
     -
     -
     -
   * - ``test_mode``
     - in
     - static
     -
     -
     -
   * - ``scan_en``
     - in
     - 22.5 ns, 0 ns in shift
     - ``clk_sys`` mean
     - 17.883 ns
     - 0.264 ns
   * - ``scan_in[7:0]``
     - in
     - 22.5 ns, 0 ns, ``scan_in[7]`` after the falling edge of TCK
     - ``clk_sys`` mean, chain 7 ``jtag_tck`` mean
     - 23.409 ns
     - 0.041 ns
   * - ``scan_out[7:0]``
     - out
     - 22.5 ns, 0 ns
     - as ``scan_in``
     - 24.247 ns
     - 0.317 ns

The TMS and TDI figures come from the final stage's report of the paths that start at these
pins (``build/backend/final_jtag_inputs.txt``), one session for each mode and corner on the
extracted database, because sign-off lists only the worst path at each endpoint and no TAP
flop's worst hold path starts at these pins. The JTAG ports are half-cycle paths both ways,
with 1.0 ns inside the block (Saffron-DBG specification, section Budgets). ``jtag_tdo`` and
``jtag_tdo_oe`` leave at least 0.14 ns of it at the slow corner. ``bus_hburst``,
``bus_hmastlock``, ``bus_hresp``, ``bus_htrans[0]`` and ``bus_hprot[3:2]`` are observed but
read by nothing, and they are ports so that the port list is the whole master port.
``scan_en`` is timed in shift alone, at the SCE pin of every scan flop and of every clock gate
that it opens. In func and mbist it is held at 0.

The mean arrival that the budgets count from lies 2.832, 1.749 and 1.141 ns after the
``clk_sys`` pin at the slow, typical and fast corners, and 1.323, 0.858 and 0.586 ns after the
``jtag_tck`` pin, with sg13g2_buf_2 driving the pin. Each input loads its net with one cell,
except that ``jtag_tck`` also feeds the inverter of the TDO branch, ``jtag_trst_n`` and
``test_mode`` also carry an antenna diode and the unread bus inputs feed nothing. The slow
timing model gives the largest input pin capacitance to ``jtag_trst_n`` (271.9 fF), whose
buffer is placed about 850 um south of its pin, then to ``test_mode`` (171.2 fF), a static
input whose buffer sits near the middle of the die, ``scan_en`` (78.4 fF), ``clk_sys``
(77.1 fF) and ``rst_sys_n`` (66.2 fF), and the load of every port.

Clocks
------

* ``clk_sys`` runs at 120 MHz. ``jtag_tck`` comes from a pad at up to 20 MHz and is
  asynchronous to it. The two meet only in the mailbox FIFOs (Gray pointers through
  synchronisers) and in the reset requests between the domains. The block's constraints bound
  each direction to one ``clk_sys`` period without clock latency and drop its hold check. A
  chip that reads the block by its timing model sees no path between the clocks.
* In shift both clocks run at 20 MHz. MBIST runs on ``clk_sys`` alone.
* The block contains its own clock gates and an inverted TCK branch for TDO. The chip drives
  each clock pin with one buffer and no gating.
* Both trees are balanced inside the block. The chip's tree must bring each clock to the block's
  pin so that the block's insertion delay below lines up with the registers that it talks to.
  The figures are the own clock tree report's on sign-off's parasitics, with sg13g2_buf_2
  driving the pin, in ns from the pin (earliest, mean, latest). The bank clock pins are among
  the ``clk_sys`` pins and arrive 0.097 to 0.485 ns ahead of the latest register at slow.

  =======  ======================  ======================  ======================
  clock    slow                    typical                 fast
  =======  ======================  ======================  ======================
  clk_sys  2.612, 2.832, 3.097     1.633, 1.749, 1.948     1.076, 1.141, 1.301
  tck      1.269, 1.332, 1.392     0.816, 0.865, 0.911     0.554, 0.590, 0.626
  =======  ======================  ======================  ======================

  The two TDO flops are clocked from the falling edge of ``jtag_tck`` through the inverter at
  the pin, 0.133 ns after it at slow and 0.054 ns at fast, and are not in the tck figures.

Resets
------

Both resets assert asynchronously and release through a two-flop synchroniser in their own
domain. ``test_mode`` bypasses the synchronisers.

================  =====================  ======================================================
reset             minimum length         clears
================  =====================  ======================================================
``rst_sys_n``     2 ``clk_sys`` cycles   the whole ``clk_sys`` domain: configuration, trace,
                                         buffer owner, MBIST, window, inbox and the ``clk_sys``
                                         sides of both FIFOs. The TAP and its IR keep running.
``jtag_trst_n``   2 TCK cycles           the TAP, its IR and the tck sides of both FIFOs.
                                         Configuration, trace and the CPU's path are kept.
================  =====================  ======================================================

Five TCK cycles with TMS high reset the TAP as ``jtag_trst_n`` does. Each reset reaches the
other domain as a request that is held until it is acknowledged, so neither needs cycles of
the other clock, and the two may overlap in any way. The window takes a write in the first
cycle after the synchroniser releases (2 ``clk_sys`` edges), and the host can push a packet
word once bit 34 of the PACKET register reads 1.

At power-on, ``jtag_trst_n`` must be asserted together with ``rst_sys_n`` or before
``rst_sys_n`` is released, for example by combining the pin with the chip's power-on reset.
Otherwise the tck sides of the FIFOs start in an unknown state that the ``clk_sys`` side reads.

Bus and debug port
------------------

* The mailbox window is 16 bytes at ``WINDOW_BASE`` (default 0xE004_0000). The system's bus
  decoder must route window accesses to a slave that answers with zero wait states and OKAY,
  and select ``mbox_hrdata`` as its read data. The block drives no ``HREADYOUT``.
* ``IDCODE`` is a parameter with a default of 0x2000_0001, which carries no manufacturer
  code. Chip integration sets the real value. Its version field, bits 31:28, comes from the tie
  pairs of the layout (version 2), not from the parameter.
* The JTAG pins lie on the north edge at the block's central channel.

Test
----

Every flop is a scan flop. Shift runs at 20 MHz with ``test_mode`` high. ``scan_en`` is high
in shift and low in capture, and it is timed in shift (its row in the ports table). It opens
every clock gate except the bank gates. ``scan_out`` carries chain data only in shift. The
chains of release 2.1, as the scan shift script traces them in the final netlist:

=======  ====================================  ============  =====  ============
chain    ports                                 clock         flops  shift cycles
=======  ====================================  ============  =====  ============
0        ``scan_in[0]`` to ``scan_out[0]``     ``clk_sys``   598    598
1 to 6   ``scan_in[k]`` to ``scan_out[k]``     ``clk_sys``   599    599
7        ``scan_in[7]`` to ``scan_out[7]``     ``jtag_tck``  248    247
=======  ====================================  ============  =====  ============

Chain 7 begins with the two falling-edge flops of ``jtag_tdo`` and ``jtag_tdo_oe``, so a bit
applied at a rising edge of TCK reaches ``scan_out[7]`` after 247 cycles.

With ``test_mode`` high every bank is disabled and its clock gate closed, so scan shift and
capture neither clock nor write the banks, and their contents are kept. ``test_mode`` must be
low in functional use and change only while ``rst_sys_n`` is asserted: a change in mid-MBIST
would cut the banks' enables without the guard cycles that the memory's datasheet asks for
around a change of ``A_BIST_EN``.

MBIST needs no test pins. It is started and read by packets, from the host through the TAP
(IR 0x8, PACKET) or from the CPU through the window:

1. With the buffer owner idle (``STATUS[1:0]`` = 0), send an MBIST packet (opcode 4, length 0,
   argument 0). Its response header says OK at once. A packet while the owner is busy gets
   REFUSED.
2. The run takes 11,268 ``clk_sys`` cycles (about 94 us) on all twelve banks.
   ``MBIST_STATUS`` (register 0x08) shows bit 13 running and then bit 12 done, and
   ``STATUS.MBIST_DONE`` (bit 21) is set at the end.
3. A clean run has ``MBIST_STATUS[11:0]`` at zero and ``MBIST_STATUS[29:16]`` under 12,000. A
   set bit k names a failing bank, and ``MBIST_FAIL`` (registers 0x09 to 0x0E) gives its first
   failing row.

A ``rst_sys_n`` during a run ends it at once, and the bank contents are then undefined.

Power
-----

Supply enters at five TopMetal1 bars per rail, where the chip's straps must drop through
TopVia2. Each bar is 368.525 x 7.71 um, at y 1,265.15 to 1,272.86 um on the north edge and 1.00
to 8.71 um on the south edge. The centres are the feed points of sign-off's drop analysis.

==============  ====  =====  ======================  ===========
pin             rail  edge   x extent (um)           centre x
==============  ====  =====  ======================  ===========
VDD_north_0     VDD   north  5.000 to 373.525        189.26
VSS_north_1     VSS   north  383.530 to 752.055      567.79
VDD_north_2     VDD   north  762.060 to 1,130.580    946.32
VSS_north_3     VSS   north  1,140.585 to 1,509.110  1,324.85
VDD_north_4     VDD   north  1,519.115 to 1,887.640  1,703.38
VSS_south_0     VSS   south  5.000 to 373.525        189.26
VDD_south_1     VDD   south  383.530 to 752.055      567.79
VSS_south_2     VSS   south  762.060 to 1,130.580    946.32
VDD_south_3     VDD   south  1,140.585 to 1,509.110  1,324.85
VSS_south_4     VSS   south  1,519.115 to 1,887.640  1,703.38
==============  ====  =====  ======================  ===========

Each bar is a pin of its own in the abstract and in the supply netlist, and the chip joins the
five of each rail. TopMetal2 is left empty for the chip.

The block holds its static drop to 1.6% of 1.2 V (19.2 mV) at the peak workload's own power,
which is 2% at 1.25 times the peak draw. In release 2.1 sign-off measured 0.32% (3.88 mV) at
50.9 mW, on the MBIST run of the testbench (all twelve banks, mbist mode, typical corner), with
ideal supplies at the ten feed points. The own power script puts the MBIST run at 68.9 mW with
the SRAM estimate, and scaled linearly to 1.25 times that the drop is 0.55% (6.56 mV). The
chip's own drop adds to it. The 0.80 nF of decap in the free rows (Saffron-DBG specification,
section Floorplan) is not counted in these static figures.

Spare cells and metal-only fixes
--------------------------------

The block carries groups of spare cells for fixes that change only the metal layers. The flow
places them after global placement, over the whole core including the row channels and the
central channel, so that every logic cell of the final database lies within 150 um of a group's
centre, and the spare logic cells make up at least 2% of the logic cells (fill, decap, antennas
and SRAMs aside). ``scripts/spare_report.py`` checks both on the final database in
``make signoff``. Release 2.1 has 76 groups with 1,064 spare logic cells (3.58% of the logic
cells), and no logic cell lies farther than 119.8 um from a group's centre. The spare map
``saffron_dbg_spares.tsv`` among the hand-off views gives the name, cell and lower-left corner
of every spare and revision cell, and the layout picture marks each group with a white box and
each revision pair with a green one.

Each group ``spare_<nn>`` is placed in two adjacent rows, about 29 x 7.6 um, and contains:

=================================================  ======================================
cells                                              use
=================================================  ======================================
sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_and2_1,      two-input logic of both polarities
sg13g2_or2_1, sg13g2_xor2_1, sg13g2_xnor2_1
sg13g2_a21oi_1, sg13g2_o21ai_1                     AND-OR and OR-AND with inversion
sg13g2_inv_1, sg13g2_inv_4                         inversion at two drive strengths
sg13g2_buf_1, sg13g2_buf_4                         buffering at two drive strengths
sg13g2_mux2_1                                      selection
sg13g2_dfrbp_1                                     a register with asynchronous reset
four sg13g2_tielo                                  ties for the 28 inputs, 7 pins each
=================================================  ======================================

Every input is tied low and every output is open. The flop has D, CLK and RESET_B low, so it
is held in reset with Q at 0, and it is on no clock tree and no scan chain. The gates and
ties are dont_touch, so no repair step sizes, buffers or removes them. The flop is left
without dont_touch because the clock tree builder stops on a dont_touch flop. The spare
report checks on the final database that every spare is there with its own cell.

A fix changes Metal1 to Metal5 and Via1 to Via4 only. The base layers (Activ, GatPoly, Cont,
implants and wells) and TopMetal1 stay as they are. For each spare that the fix uses:

* its input pins are cut from the group's tie net and wired to the nets of the fix,
* its output is wired to the loads, which are cut from their old driver,
* a flop also gets its CLK from a leaf of its clock's tree and RESET_B from its domain's reset,
  and the fix is then timed like any other change of the clock tree's loads.

Release 1.3 is the first fix made this way (Saffron-DBG release 1.3 metal change). It was made
on release 1.2's database. Its script edits the netlist of the final database, then routes only
the nets that it changed. Every other net is held as fixed special shapes while the router
runs, because OpenROAD's detailed router otherwise moves neighbours and clock trunks. A net
whose Metal2 covers a pin that the fix connects anew is released and rerouted with the fix, as
is any net left in a violation after a routing round. The router takes each net whole, so a
rerouted net loses its old wire on every layer, and the fix's mask list is every layer that the
old and the new wires of those nets use (Metal1 to Metal5 and Via1 to Via4 in release 1.3).
Release 1.3 uses seven spare logic cells and no spare flop, so the procedure for a spare flop
above has not yet been run. Unused spares stay as they are.

The version field of ``IDCODE`` (bits 31 to 28) comes from four tie pairs in the TAP,
``u_tap.u_revision_<n>.u_tie_high`` (sg13g2_tiehi) and ``u_tap.u_revision_<n>.u_tie_low``
(sg13g2_tielo) for version bit n. One cell of each pair drives the bit and the other is open.
The two cells of a pair abut in one row of the central channel near the TAP, are dont_touch,
and no tie repair or buffering splits them. The same four nets give ID[19:16] as well, through
the ID read mux of the RTL (through four spare muxes in release 1.3), so a later revision
changes the tie pairs alone and IDCODE and ID follow together. A version bit is changed by the
same kind of fix: the bit's net is moved from the cell that drives it to the other cell of the
pair. In principle that is a few microns of Metal1 and Metal2 at the pair, but with the flow's
router the bit's whole net is rerouted, to the IDCODE register and the ID mux. The spare map
marks which cell of each pair drives its bit.

Hand-off views
--------------

``make views`` writes the views from the final database of ``build/backend`` into
``build/views``, each in an openroad session of its own with a log in ``build/views/logs``.
``make handoff`` writes them and runs the view check below, which needs sign-off's reports of
the same database, so it runs after the sign-off command. ``make signoff`` builds the views
ahead of that command. With ``BACKEND_DIR=folder`` both targets take a copy of a final database
as it stands and rebuild no stage. The figures in these notes come from views that
``make signoff`` built from the final database of release 2.1's first die.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - view
     - file
     - contents
   * - layout
     - ``saffron_dbg.gds``
     - a copy of the final GDS
   * - netlists
     - ``saffron_dbg.v``, ``saffron_dbg_pg.v``
     - the final netlist, without and with the ten supply ports
   * - abstract
     - ``saffron_dbg.lef``
     - signal pins on Metal2 and Metal3 at their edges, the ten supply bars on TopMetal1, and
       obstructions on Metal1 to TopMetal1 over the whole outline
   * - timing models
     - ``saffron_dbg_CORNER.lib``, ``saffron_dbg_CORNER_min.lib``
     - func mode at slow, typ and fast
   * - parasitics
     - ``saffron_dbg_CORNER.spef``
     - the extraction of each corner, as sign-off reads it
   * - constraints
     - ``saffron_dbg_MODE_CORNER.sdc``
     - the block's constraints of func, shift and mbist at slow, typ and fast, as sign-off
       reads them
   * - spare map
     - ``saffron_dbg_spares.tsv``
     - name, cell and lower-left corner in um of every spare cell and revision cell, with the
       cell that drives each version bit

Timing models. Each corner is written in a session with only that corner loaded, from the
corner's SPEF and the func constraints without ``set_driving_cell`` and ``set_load``.
``write_timing_model`` also leaves out the derates and port delays, so the chip applies its
own derates, uncertainty, drivers and loads. The cells are timed with the Liberty that the
flow and sign-off read, and the fast model uses the SRAM's 1.32 V, -55 C view, the nearest
that the kit has. Inputs carry setup and hold
against ``clk_sys`` or ``jtag_tck``, outputs a clock-to-output table over the load at their
pin (to which the model's pin capacitance is added), and the clock pins their shortest and
longest insertion delay. The model keeps only the latest arrival at an output, while the
earliest arrival at ``mbox_hrdata``, fed through a read mux by several registers, comes up to
about 1.30 ns sooner at the slow corner. The ``_min`` companion therefore takes each clock-to-output
table less that spread, and the chip reads both for a corner::

    read_liberty -corner slow -max saffron_dbg_slow.lib
    read_liberty -corner slow -min saffron_dbg_slow_min.lib

Shift and mbist have no model. The chip times them flat, from the netlist, the SPEF and the
mode's SDC.

Parasitics. Sign-off extracts once with OpenRCX and the kit's rules and gives each corner the
same file with capacitance scaled in the ``*C_UNIT`` header line. The views take the final
stage's nominal extraction, made with the same rules, and scale it in the same way (1.12 PF
at slow, 1 PF at typ, 0.88 PF at fast). Read them with ``read_spef -corner``.

Constraints. Each SDC is written by ``write_sdc`` from a session that reads the mode's
constraint files as signed off, not a concatenation of them, with only its corner and that
corner's SPEF loaded. It resolves every expression of the sources. The budgets count from the
register nearest the corner's mean clock arrival, as at sign-off, which differs by corner.
In release 2.1 these are ``g_addr_cmp[0].u_comparator.cfg_mask[24]$_DFF_PN1_/CLK``,
``u_config.header_q[5]$_DFF_PN0_/CLK`` and ``g_data_cmp[0].u_comparator.txn_wdata[18]$_DFF_PN0_/CLK``
for ``clk_sys`` at slow, typ and fast, and ``u_mailbox.u_host_to_core.u_wr_gray_sync.d[2]$_DFF_PN0_/CLK``,
``u_mailbox.u_host_to_core.storage[41]$_DFF_P_/CLK`` and
``u_mailbox.u_host_to_core.storage[37]$_DFF_P_/CLK`` for ``jtag_tck``. The
register nearest the mean differs by corner, so one file for every corner would shift the
budgets of some corners. The
names are those of the final netlist, so a chip that times the block flat reads the file in
the scope of the block's instance. Driving cells and loads are those of sign-off, with
capacitance in pF.

View check
----------

``scripts/check_views.py`` holds the views to the database, the floorplan and sign-off. It
fails on a file that is missing or a line that it cannot read.

* The GDS and both netlists are copies of the final stage's files, and the ports of the
  abstract and of every model are those of the netlist, with the same directions.
* Every signal pin of the abstract lies on the edge that the floorplan's pin patterns
  (``pins_south``, ``pins_east``, ``pins_north``, ``pins_west``) give it. The supply pins are
  on TopMetal1 alone, with their centres within 0.01 um of the feed points of the sign-off
  configuration, and nothing is drawn on TopMetal2.
* Each SPEF has its corner's ``*C_UNIT`` and is otherwise the final stage's SPEF, and
  sign-off's SPEF of that corner, line for line.
* Each SDC holds the same commands as sign-off's effective SDC of its mode and corner, apart
  from the register that the budgets count from, whose arrival must lie within 5 ps of the
  register that sign-off chose there.
* The reference for the models is a timing session of our own (``flow/views_ports.tcl``, with
  its tables in ``build/views/ports``), one corner loaded, which reads the same libraries, SPEF and func constraints as sign-off. As
  signed off, it must list the same worst path at every endpoint that starts or ends at a port,
  with the slack within 1 ps of sign-off's. In the models' setting (no driving cells, no
  derates, 20 fF loads) it gives every setup and hold figure of a path from an input, and the
  latest and earliest clock-to-output time of every output, which the check's messages call
  flat timing. Each model figure must lie within 5 ps of the session's, with an output table
  read at its pin capacitance plus the block's 20 fF load.

Results on release 2.1:

=======  =====================  ==================  ====================  ====================
corner   port paths against     442 setup and       latest clock-to-      earliest clock-to-
         sign-off               hold figures        output, 90 tables     output, 90 tables
=======  =====================  ==================  ====================  ====================
slow     767, within 0.0 ps     within 0.0 ps       within 3.4 ps         within 3.4 ps
typ      767, within 0.0 ps     within 0.0 ps       within 3.2 ps         within 3.2 ps
fast     768, within 0.0 ps     within 0.0 ps       within 3.1 ps         within 3.1 ps
=======  =====================  ==================  ====================  ====================

The budget registers of all nine SDC files are sign-off's own (0.0 ps). The output tables read
a lumped load where the session reduces the RC network, which accounts for their 3.4 ps. The
clock insertion arcs of the models are not compared.

We ran the check on three bad copies of the views. With the fall setup of ``bus_haddr[3]`` in
the slow model raised by 50 ps it failed with::

    build/h_views_bad/saffron_dbg_slow.lib: bus_haddr[3] setup (fall at the port, clk_sys rise): model -0.84979 ns, flat timing -0.89979 ns (u_mailbox.offset_q[1]$_DFF_PN0_/D), +50.0 ps apart (limit 5 ps)

with the pin of ``halt`` moved to the north edge of the abstract with::

    build/h_views_bad/saffron_dbg.lef: pin halt lies on the north edge, where the floorplan puts it south

and with the slow file of func copied over the typical one with::

    build/h_views_bad/saffron_dbg_func_typ.sdc: tck budgets count from push_word[9]$_DFF_PN0_/CLK, +15.3 ps from sign-off's u_tap.ir_shift_q[2]$_DFF_PN0_/CLK at typ_1p20V_25C

The first two copies were made from route-02's views, the third from release 1.0's. The same
error, three times, failed ``make handoff`` in run release-1.0's first attempt, when each mode
had one SDC for all three corners.

Compact die
-----------

The compact die is the level ``saffron_dbg_compact``, the same netlist laid out for a smaller
slot (Saffron-DBG specification, section Compact floorplan). The ports, their functions and
budgets, the clocks, resets, modes, test access and the ``IDCODE`` are those above, and chip
integration tells the two dies apart by the ``IDCODE`` parameter alone. The figures that come
from a layout are this section's, from the compact level's final database of run release-2.1
(commit 0eac858), which sign-off passed. Its hand-off views are in ``build/compact/views`` and
carry the same names as the first die's.

* Outline: 1,752.00 x 1,168.02 um (2,046,371 um2, 85% of the first die), with the core
  inset by 10.08 um east and west and 11.34 um north and south.
* Pins, on the same edges as before: 147 on the south edge between 20.6 and 1,494.2 um from
  the west corner, with ``clk_sys`` at 846.2 um and ``rst_sys_n`` at 903.8 um, the six JTAG
  pins on the north edge between 951.8 and 1,280.6 um, the freezes on the east edge at 211.7
  and 213.8 um from the south corner, and the 18 DFT ports on the west edge between 178.1 and
  213.8 um. The abstract gives every position.
* Supply: five TopMetal1 bars per rail as before, 340.4 x 7.71 um, at y 1,159.31 to
  1,167.02 um on the north edge and 1.00 to 8.71 um on the south edge.

  ==============  ====  =====  ======================  ===========
  pin             rail  edge   x extent (um)           centre x
  ==============  ====  =====  ======================  ===========
  VDD_north_0     VDD   north  5.000 to 345.400        175.20
  VSS_north_1     VSS   north  355.400 to 695.800      525.60
  VDD_north_2     VDD   north  705.800 to 1,046.200    876.00
  VSS_north_3     VSS   north  1,056.200 to 1,396.600  1,226.40
  VDD_north_4     VDD   north  1,406.600 to 1,747.000  1,576.80
  VSS_south_0     VSS   south  5.000 to 345.400        175.20
  VDD_south_1     VDD   south  355.400 to 695.800      525.60
  VSS_south_2     VSS   south  705.800 to 1,046.200    876.00
  VDD_south_3     VDD   south  1,056.200 to 1,396.600  1,226.40
  VSS_south_4     VSS   south  1,406.600 to 1,747.000  1,576.80
  ==============  ====  =====  ======================  ===========

The figures that differ from the first die's, from the compact level's sign-off and own
reports:

==========================================  =====================================================
figure                                      compact die
==========================================  =====================================================
clock insertion delay after the             2.454, 2.715, 2.893 ns at slow; 1.509, 1.678,
``clk_sys`` pin (earliest, mean, latest)    1.785 ns at typical; 0.979, 1.094, 1.175 ns at fast
the same after the ``jtag_tck`` pin         1.276, 1.358, 1.495 ns; 0.797, 0.848, 0.937 ns;
                                            0.529, 0.561, 0.623 ns
port registers about the mean               0.177 ns (sign-off's ``port_skew_ns``)
worst port budget slack at slow             +0.131 ns at ``jtag_tdo_oe``, every other port more
``scan_en`` in shift                        setup +18.009 ns at slow, hold +0.439 ns at fast
static drop at the peak                     0.30% (3.57 mV) at sign-off's 50.1 mW, 0.51% scaled to
                                            1.25 times the MBIST estimate of 68.1 mW
decap in the free rows                      336.0 pF
spare cells                                 840 logic cells in 60 groups, every logic cell within
                                            133.0 um of a group; the spare map is among the views
==========================================  =====================================================

The same procedure for metal-only fixes applies, with the compact level's own spare map.

What is open
------------

Both dies of release 2.1 passed sign-off (SIGNOFF PASS in every mode) and the project's own
checks. One target of the block stays open, and the chip should know of it:

* MBIST misses 16 of 180 fault cases, coupling within a word between bits an even distance
  apart (see the MBIST coverage notes). A bank that passes MBIST may still hold such a
  fault.

The abstract carries no antenna figures, so the chip needs its own diodes at the nets that it
joins to the block's pins.
