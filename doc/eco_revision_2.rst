Saffron-DBG release 1.3 metal change
====================================

Release 1.3 is the routed database of release 1.2 with one change in metal. The ID register
(address 0x00) reads the version in bits 19:16 from the same four tie-pair nets that give
IDCODE[31:28], and the version becomes 2. Release 1.2 reads a constant 1 there, which synthesis
folded into the register read logic, so its ID register could never follow a version change
made in the ties.

===============  ===============  ===============
value            release 1.2      release 1.3
===============  ===============  ===============
IDCODE           0x1000_0001      0x2000_0001
ID (0x00)        0x0001_040C      0x0002_040C
===============  ===============  ===============

Release 1.2's RTL, constraints and flow are not edited, so ``make`` still rebuilds its routed
database bit for bit. The RTL, model and bench of 1.3 are a patch (``eco/revision_2.patch``)
that make applies to a copy. The database change is ``eco/revision_2.py``, which runs on the
rebuilt final database of 1.2 and finds every object by name, by function or by position. The
1.3 level has its own sign-off configuration, ``signoff/saffron_dbg_eco.toml``.

Logic
-----

``read_data_q`` in ``dbg_config`` loads the register read value in state DECODE and the
buffer read data in BUF_WAIT, behind its own clock gate. The read mux gives the ID value
wherever ``address[5:0]`` is zero outside the comparator window (``address[7:6]`` not 01),
that is at 0x00, 0x80 and 0xC0. The last two are not readable and answer ERROR, but
``read_data_q`` still loads the value. In the patched RTL that value carries the version in
bits 19:16, so the new next state of ``read_data_q[16+n]`` is the version bit n when the
state is DECODE and the address is one of these three, and the old one otherwise. The change
builds exactly that:

* a select, ``state == DECODE`` and ``address[5:0] == 0`` and ``address[7:6] != 01``, from a
  nand2, a nor2 and a buf_4;
* a mux2 in front of the D pin of each of the four registers, with the old data net on A0,
  the version bit's tie net on A1 and the select on S.

The three decodes already exist in the netlist, because the read mux needs them. The script
finds the nets that carry them by simulating the netlist on 4,096 patterns, with every
register output free and the address bits biased towards zero, and taps the copy nearest the
select gates that is below the fanout limit of 8. On the database of release 1.2 it finds
five nets that carry ``address[5:0] == 0``, eleven that carry ``address[7:6] != 01`` and
eleven that carry ``state != DECODE``, and taps ``net7637``, ``_05292_`` and ``_05377_``. The
equivalence check of sign-off proves the result against the patched RTL, over every state,
opcode and address.

The version is then moved from 1 to 2 in the ties. Bit 0's net moves from
``u_revision_0.u_tie_high`` to ``u_tie_low`` and bit 1's from ``u_revision_1.u_tie_low`` to
``u_tie_high``. Each released cell keeps the pair's open net, renamed after it.

Spares
------

Seven spare cells are used, from four groups. The select gates go to the free group nearest
the four registers (``spare_53``, 10 to 70 um from them). Each mux goes to the free group that gives
the shortest wires to its register, to the cell that drives its old data net and to the
select buffer, and the bit with the least setup slack in release 1.2 chooses first (bit 19 at
+0.359 ns, then 17, 16 and 18). The old data nets of bits 16 and 18 start at buffers 160 and
260 um west of their registers, so their muxes lie near those buffers, in ``spare_48`` and
``spare_46``. The tie nets are constant, so their length counts only
against the tie cells' capacitance limit of 0.3 pF, which sign-off checks.

==================  ====================  ====================================================
spare               use                   inputs and output
==================  ====================  ====================================================
spare_53_nand2_1    address decode        ``net7637``, ``_05292_``; ``eco_id_address_n``
spare_53_nor2_1     select                ``eco_id_address_n``, ``_05377_``; ``eco_id_select_raw``
spare_53_buf_4      select driver         ``eco_id_select_raw``; ``eco_id_select``
spare_53_mux2_1     bit 19                ``_00247_``, version bit 3, select; ``eco_id_data_19``
spare_55_mux2_1     bit 17                ``net6888``, version bit 1, select; ``eco_id_data_17``
spare_48_mux2_1     bit 16                ``net13479``, version bit 0, select; ``eco_id_data_16``
spare_46_mux2_1     bit 18                ``net6945``, version bit 2, select; ``eco_id_data_18``
==================  ====================  ====================================================

Each used input is cut from its group's tie net. The other 973 spare cells stay as they are,
and no spare flop is used, so the integration notes' procedure for a spare flop is not
exercised by this change.

Nets
----

The edit joins or cuts 27 nets, and the router takes nine more that lie in its way (section
Routing). Two of the 27 are the open nets of the swapped pairs, which carry no wire, so 34
nets are rerouted, which is the bound of the ``nets_rerouted`` goal.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - nets
     - change
   * - ``net13479``, ``net6888``, ``net6945``, ``_00247_``
     - old data nets of bits 16 to 19, now ending at a mux's A0
   * - ``eco_id_data_16`` to ``eco_id_data_19``
     - new, from each mux to its register's D pin
   * - ``net7637``, ``_05292_``, ``_05377_``
     - decode taps, one load more each
   * - ``eco_id_address_n``, ``eco_id_select_raw``, ``eco_id_select``
     - new, the select
   * - ``u_tap.u_revision_0.level`` to ``u_tap.u_revision_3.level``
     - version nets, one mux load more each, bits 0 and 1 moved to the other cell of their pair
   * - ``u_tap.u_revision_0.tie_high``, ``u_tap.u_revision_1.tie_low``
     - open nets of the swapped pairs, no wire
   * - ``spare_46_low_0``, ``spare_48_low_0``, ``spare_53_low_0`` to ``spare_53_low_3``,
       ``spare_55_low_0``
     - tie nets of the four groups, cut from the used inputs

Routing
-------

OpenROAD's detailed router moves neighbours and clock trunks even in an incremental run, and
wire type FIXED or dont_touch does not stop it. The script therefore routes the change in the
session that edits the netlist, with everything else held:

1. The wires of the changed nets are destroyed.
2. Every other signal and clock net is made special, its wire shapes become fixed special
   shapes of the same net, its own wire is detached, and its global routing guides are
   dropped (the router stops on old guides above its top layer). The shapes include the
   router's minimum-area patches, which OpenDB's wire path iterator leaves out, so they are
   decoded from the wire's RECT records (run rev2-01 routed over them).
3. A net whose Metal2 lies over a pin that the edit connects anew is released instead, since
   it leaves the pin no access point. Clock nets are never released.
4. Global routing and detailed routing run on the changed and released nets alone, between
   Metal2 and Metal4, with the pins' stored access points.
5. The held nets get their wires back.

If detailed routing ends with a violation against a held net, that net can't move in this
round. The script lists it, and make runs the script again from the database of 1.2 with the
net released (at most four rounds). On the database of 1.2 the first round leaves one spacing
violation against ``net7993``, and the second routes clean. The released nets are
``_04346_``, ``_04611_``, ``_12008_``, ``cfg_evt[124]``, ``net12439``, ``net7177``,
``net7993``, ``net9395`` and ``u_config.data_q[13]``, all of them signal nets, so each has a
new wire of the same connections. A clock net is never released. If one covered a pin that
the edit connects, the router would be left with a violation that no release can repair, and
the script stops with an error rather than move a clock wire.

Layers
------

New wires lie on Metal2 to Metal4 with Via1 to Via3, and reach the cell pins on Metal1 through
Via1. The rerouted nets lose their old wires on Metal1 to Metal5. Three of the old data nets,
the version nets of bits 0 to 2 and one released net cross part of the die on Metal5, so
Metal5 and Via4 change where their old wires are removed, although no new wire lies there. The router can only take
a net whole, so keeping those masks would need nets whose old wires avoid Metal5, and the old
data nets of bits 17 to 19 can't be avoided. A trial with new wires allowed up to Metal5 gave
the same mask list and the same slack (+0.148 ns against +0.150 ns).
The mask list of release 1.3 is therefore Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4,
Via4 and Metal5. The base layers (Activ, GatPoly, Cont, implants and wells), TopVia1 and
TopMetal1 are those of release 1.2.

Timing
------

The muxes add one mux2 and the wire to the spare group to each register's D path. Figures of
run release-1.3 from extracted parasitics, against release 1.2's level of the same run:

===========================================  ============  ============
figure                                       release 1.2   release 1.3
===========================================  ============  ============
setup at ``read_data_q[19]/D``, slow         +0.359 ns     +0.149 ns
setup at ``read_data_q[17]/D``, slow         +0.736 ns     +0.407 ns
setup at ``read_data_q[16]/D``, slow         +0.738 ns     +0.318 ns
setup at ``read_data_q[18]/D``, slow         +0.840 ns     +0.350 ns
hold at those four pins, slow (worst)        +0.774 ns     +1.109 ns
hold at those four pins, fast (worst)        +0.275 ns     +0.404 ns
worst setup, func and mbist, slow            +0.170 ns     +0.149 ns
worst setup, shift, slow                     +0.170 ns     +0.170 ns
worst hold, fast                             +0.031 ns     +0.031 ns
slew, capacitance and fanout violations      0             0
===========================================  ============  ============

The pin figures are the same in func, shift and mbist, apart from shift's setup, which has
40 ns to spare at these pins.

``header_q`` and ``state_q`` load on the edge that enters DECODE, so the select is a
one-cycle path from those registers, and it reaches the muxes with about 2.5 ns to spare. The
tie nets are constant and carry no timing. The change also adds hold paths into the four D
pins through the select, and hold at those pins is given above at both corners.

Later revisions
---------------

With this change in place the version is set by the ties alone. A later revision moves the
level net of each changed bit to the other cell of its pair, as in the Saffron-DBG
specification, section Debug port, and both IDCODE and ID follow. Such a change is a netlist
edit of the tie pins alone on the final database of 1.3, routed in the same way, and needs
no spare.
