release-2.0: both dies laid out from the repaired RTL
=====================================================

This run is the release run of release 2.0. The RTL carries five repairs against the
interface specification and release 1.3's ID change, and ``scan_en`` is timed in shift. Both
dies were laid out from it on clean clones with empty build folders, signed off, recorded in
``runs/signoff.csv``, and then judged by sign-off's release bars. The machine's stage checksum
lists name its CPU as AMD EPYC with 15 logical CPUs.

How it ran
----------

A clean clone of commit 6fcbf2a (the repaired RTL, its tests and the ``scan_en`` change) ran
``make signoff SIGNOFF_RECORD=--record`` into an empty build folder, both dies side by side at
eight and seven threads. Before its sign-off started, the clone was moved to ea7fb2e, which
adds a bench check and documents only, so no stage was redone. The flow from synthesis to the
views took about two hours.

The first sign-off failed on both levels in one check, and the compact die's own checks failed
in two:

* ``crossings``: "4740 crossings with no [[crossing]] entry" in shift, the mailbox FIFO words.
  With ``scan_en`` free in shift, capture cycles take the functional paths there too. The
  qualified crossing of the FIFO words now lists shift as well (4db90b9), and the check passes.
* The own power script on the compact die: "Error: power_report.tcl, 30 stoll" for all four
  workloads. OpenSTA's VCD reader skips a real value change and then reads the variable's code
  as a time stamp when the code begins with ``#``. On the compact netlist the power window's
  ``start_ns`` got the code ``#T%``. The script now gives OpenSTA a copy of each VCD without
  real value changes (d1388ef), and the SRAM estimate still reads the whole file.
* The own clock tree report on the compact die: clk_sys skew 0.573 ns against 0.5 ns, described
  below.

The sign-off also showed mutant 26 alive, a gap that the bench then closed (7b4c4c6, see the
verification notes). The clone was moved to d1388ef and ``make signoff`` ran again on the same
build: no stage was redone, and the first die gave SIGNOFF PASS with every own check passing.
Its figures in ``runs/signoff.csv`` come from one more sign-off of the same build with
``--record``, at ed71e42, which also passed.

Compact die's clock skew
------------------------

The 32 ``A_DOUT`` registers below one copy of the ``A_DOUT`` gate (``u_dout_gate.u_cell_copy_108``)
arrived at 3.230 ns at slow, against 2.657 ns for the earliest register (a mailbox window
entry) and 3.083 ns for the next latest group. Their clock path runs through padding buffers
that the tree step had put on the branch of a buffer-gate copy to bring bank 1_2's clock up,
four of them right after the gate::

    10.296 ^ u_buffer.u_buffer_gate.u_cell_copy_122/GCLK (sg13g2_slgcp_1)
    10.415 ^ clock_pad13618/X (sg13g2_buf_2)
    10.513 ^ clock_pad13617/X (sg13g2_buf_2)
    10.605 ^ clock_pad13616/X (sg13g2_buf_2)
    10.713 ^ clock_pad13313/X (sg13g2_buf_2)

The same pads already stood at global route, whose estimate gave a clk_sys spread of 0.511 ns.
The ECO gained a step, ``clock_skew`` (acce76e), that walks the latest sinks' clock paths and
takes out the nearest tree pad whose every sink stays no earlier than the earliest sink, until
the sinks lie within the ECO's skew target of 0.45 ns. The compact die runs it after the
electrical step. The first die does not run it.

A second clean clone, of acce76e, took the compact die's build folder from the first clone up to
the routed database (every stage's stamp and checksum the same) and ran
``make compact-signoff SIGNOFF_RECORD=--record`` at seven threads: the ECO, final stage, views,
sign-off and own checks, in 70 minutes. On the routed database the step took out ten pads,
eight of them above the 34 sinks of the padded branch, and the bank clock step then found no
bank clock pin to pad::

    trim_clock_pads: clock_pad13313 out, 0.113 ns earlier for 34 sinks
    trim_clock_pads: clock_pad13638 out, 0.112 ns earlier for 1 sinks
    trim_clock_pads: clock_pad13362 out, 0.116 ns earlier for 6 sinks
    trim_clock_pads: earliest sink 2.531 ns, 10 pads taken out
    eco step2-clock_skew: setup -0.154 setup_tns -0.484 hold 0.011 hold_tns 0.000 slew 0 capacitance 0 fanout 0
    pad_bank_clocks: latest register 2.976 ns, 0 buffers

The compact die then gave SIGNOFF PASS with ``--record``, every own check passing, with clk_sys
skew 0.445 ns (earliest 2.540 ns at bank 2_3's ``A_CLK``, latest 2.985 ns) and 230 delay
cells. The estimate correlation of its bank paths stays pending at 0.286 ns (0.196 ns in run
compact-04), all ten worst with 1.19 ns of slack or more.

The ECO scripts changed after the first die's build. Its ECO stage, rerun in the first clone
with the new scripts, gave the checksum of every step's database again, ``eco.odb``
(181505607ff2...) included, so its final stage and views stand.

Sign-off's release bars ran at commit 096423e, which adds the records of both dies, on the
same builds. Both gave SIGNOFF PASS, 29 checks passing on each with the record check 27 of
27 (lock, frozen, rebuilt, levels and faults not applicable).

Results
-------

=====================================  ===========================  ===========================
figure (slow unless named)             first die                    compact die
=====================================  ===========================  ===========================
setup at placement                     +0.03 ns                     0.00 ns
global route, before and after repair  -0.937, +0.053 ns; hold      -0.577, -0.036 ns; hold
                                       -0.091 ns at fast            -0.020 ns at fast
detailed route                         20,544 to 0 violations in    24,575 to 0 violations in
                                       six passes; 43 antenna       eight passes
                                       violations, 92 diodes, 4
                                       left to the ECO
ECO start                              +0.143 ns, hold +0.011 ns,   -0.155 ns, hold -0.050 ns,
                                       3 slew, 1 capacitance and    10 slew, 1 capacitance and
                                       9 fanout pins                7 fanout pins
ECO steps                              electrical, setup, hold,     electrical, clock_skew,
                                       electrical                   bank_clock, setup, hold,
                                                                    electrical
setup, hold after the ECO (sign-off)   +0.143 ns, +0.056 ns (fast)  +0.066 ns, +0.031 ns (fast)
``scan_en`` in shift                   +17.326 ns, hold +0.395 ns   +18.518 ns, hold +0.388 ns
clk_sys skew, tck skew                 0.466 ns, 0.275 ns           0.445 ns, 0.182 ns
clk_sys insertion (earliest, latest)   3.242, 3.708 ns              2.540, 2.985 ns
delay cells                            287                          230
power full, watch-only, idle, MBIST    24.18, 8.83 (36.5%), 2.09,   24.16, 8.96 (37.1%), 2.01,
                                       13.59 mW                     13.40 mW
IR drop, sign-off and scaled           0.32%, 0.54%                 0.30%, 0.51%
logic cells, sign-off's cell area      543,148 um2, 558,919 um2     541,368 um2, 554,455 um2
spares                                 938 in 67 groups, 124.4 um   784 in 56 groups, 123.8 um
decap                                  800.0 pF                     328.4 pF
wire, vias                             2,480,821 um, 243,690        2,388,186 um, 252,156
mutants, coverage                      27 of 30, 19 of 20; 98.7%    the same
                                       and 97.4%
=====================================  ===========================  ===========================

Against release 1.3 (release 1.2's die with its metal change), the first die closes setup at
+0.143 ns against +0.149 ns and hold at +0.056 ns against +0.031 ns, with 287 delay cells
against 249 and clk_sys insertion about 0.7 ns later (3.242 to 3.708 ns against 2.532 to
2.987 ns). The shift stage's hold repair added 72 buffers against 11 in run trunk-09, its worst
endpoint a scan data pin (``read_data[22]``, -0.067 ns at fast before repair), and the delay
cells come within 13 of their limit of 300. We did not trace why the new netlist needed more
there. The same stage on release 1.2's netlist with ``scan_en`` free added 18.
Idle power is 2.09 mW against the release target of 2.14 mW.

Stage checksums
---------------

The first die (``build/checksums.txt`` of the first clone)::

    # host: AMD EPYC, 15 logical CPUs
    1e92e4d0fe64a7479b63d8a074ba4150a9def1f6ed9ddadb38f0bd305c5331aa  build/flow/synth.v
    8679150bce071b32a817e73bb0a0eb80447ecce020f8bb506b136cfd58e9669d  build/flow/floorplan.odb
    27624de8ee091bf1e28fbb6f6135bcd08a4ec030e1ee363d748f1bcb37f04c4e  build/flow/scan.odb
    d5ec4288c3b7cb3b9c33ef2135bb09a232b7986183783495ae0f01adf1584dc3  build/flow/pdn.odb
    b2a0028c9cd409dadb3221cdabd81cbafd530d71d23d96e566ba0c898fb3160b  build/flow/place_global.odb
    6259ac95a8be5077b706a8431b3b9619dec1c1312d0e3895d998e2033e9642c7  build/flow/spares.odb
    37ebccc47328e8b505b92bef3d3119a4820f8cdca6e3325bf761937bee7e12ba  build/flow/place_repair.odb
    b585a8a8e809c8ca5009b5543ca18e30e8a450ebdbf6f64d6ed6a1098ceac2c9  build/flow/place_detail.odb
    23057b04a321e4b3fcb313111454a312b4a064027c8b9b3f8681b5e45d0575a2  build/flow/placed.odb
    5fe6fc12b963fd13a6b1b38ccaff0bfab2ca73ee6e8ac21494cc8e0dd697c7bc  build/backend/scan_stitch.odb
    b664d9f7bdad142eb3e6e96648a00844dd934b44e6841b1ae160b3a3d5d95c29  build/backend/cts.odb
    31970a68ff690d20fac7763e73706f43029a30e78533c1461e12f5434be7e48f  build/backend/cts_shift.odb
    cc74619190b82a92c4e6b40841435158aa2380ab12e1f025071485a934fdd26d  build/backend/global_route.odb
    10458bca5f7fd9132243ea87d41ca5192212de37d7ab2f57e505201450d8e5e5  build/backend/detail_route.odb
    3bd15a4e08a03e342eb3dbc49be8fcbc2659ebf7ab235f676b838af78806b61b  build/backend/route.odb
    defd001a64f7214123beee2de4227cd92df89420dc0b92bde70bf17a7aee6bc4  build/backend/eco/start.odb
    e66767fb7f1baac8867bbd8bfaf24c5a6c239b5d43a98dad58df71bc288ef716  build/backend/eco/step1-electrical.odb
    2246a0eba8e671923d705792e88541497b8144186d4e17bacf8a58e6596db1ae  build/backend/eco/step2-setup.odb
    9b47b04d9b87f2773dc325180ba2aa112866366302653f010d9707ab0fc2b899  build/backend/eco/step3-hold.odb
    181505607ff281858e77c4ae012b3452ae8aa313d64cdcba5042b34cad238c44  build/backend/eco/step4-electrical.odb
    181505607ff281858e77c4ae012b3452ae8aa313d64cdcba5042b34cad238c44  build/backend/eco.odb
    181505607ff281858e77c4ae012b3452ae8aa313d64cdcba5042b34cad238c44  build/backend/final.odb
    d8c3a0cbc84992d06cb84d1e0afc90183fd52eb534ed44c6998c64b5274775cc  build/backend/final.v
    9be1232c32b7756ddcb27e2543fd293717a1f79c574154f496aa61e9684e199f  build/backend/final.gds

The compact die (``build/compact/checksums.txt`` of the second clone)::

    # host: AMD EPYC, 15 logical CPUs
    1e92e4d0fe64a7479b63d8a074ba4150a9def1f6ed9ddadb38f0bd305c5331aa  build/compact/flow/synth.v
    e6c01b221205a7372c03d3740ddedd0b51ef9ef3c5f6ff6a05049a18f277d01f  build/compact/flow/floorplan.odb
    92ae155d170b5e84114e3bb0026906458854608c600fdd3760474bbbaeeebf06  build/compact/flow/scan.odb
    16bc18e6d304c959a842cfac88c6d32315c0d4e0dd1f7c4fae03ee9769a0e5be  build/compact/flow/pdn.odb
    9b7fa79cd5efd1538b83595638cd3ae01dabea0f97a82bb3e162c5f26cc263e8  build/compact/flow/place_global.odb
    d3df5a6f2d7d59c158908d76b9ba805930f1423d6000c50b9c1193224c237c07  build/compact/flow/spares.odb
    04ac7de931f05f81d6731766d7bd199c97b510a093b45c1527c1f1412266bb2b  build/compact/flow/place_repair.odb
    2893512b534227ec2fcca6ba8e4f64ecf9462e27dac5afea42add85d58202f56  build/compact/flow/place_detail.odb
    448278482e8a78b3f5be43bae62496ef7e8583910a85a18abd8aeb1a33280080  build/compact/flow/placed.odb
    e5b9f069c5030ac4b8f06235a765c017f1693094333f582f6baeaad114f47cd4  build/compact/backend/scan_stitch.odb
    0fcb7d3e99d7a5254aa6fafb26bbaf47cdb9bc6d55921fee800279499519adeb  build/compact/backend/cts.odb
    ac61d825a3ed1b02b65fc2eae1ee0ca43eed2a885959807aef870aaf55be74a8  build/compact/backend/cts_shift.odb
    b03d4b97285c4d8a9907829bf6a90911dcc09c83a1bb48b46132b33351a74c73  build/compact/backend/global_route.odb
    a37c1fbdce65b768f07f59575cee24717ad2aecdf7957c25f5756c1f02d9eb7b  build/compact/backend/detail_route.odb
    ee802c4862529ec348103108773d5198e53099c79c4006dc40785bf7f5e9fdf7  build/compact/backend/route.odb
    77b3fa7bfbb660c1c0f828c0cee4ff78353565201bc9092da6177f089c807108  build/compact/backend/eco/start.odb
    e5e131089ed7b09f96f2cc80baa499e2f741973640d666741e35d708ffa919c3  build/compact/backend/eco/step1-electrical.odb
    e1416f4d5fec7d94a0f46011f60dc6453734a4cf33eec200e4973391f381a6e7  build/compact/backend/eco/step2-clock_skew.odb
    0d3498e0f5df6a10f3cd88cda126772b86c1cfe683f5fa4d68ca834e58a174a9  build/compact/backend/eco/step3-bank_clock.odb
    a48eeba080aaab6781738e69bfbe15834686d828663f2a82c799217e21fe3fab  build/compact/backend/eco/step4-setup.odb
    ac5911ed3fc7d8fbb37e025b7f968aacd2eec2f12ffc07de038fabf8adaab8e5  build/compact/backend/eco/step5-hold.odb
    d690847509efe0a6fc52463e498675946c5b2d4a8b71180b9bd61bf7c88336f5  build/compact/backend/eco/step6-electrical.odb
    d690847509efe0a6fc52463e498675946c5b2d4a8b71180b9bd61bf7c88336f5  build/compact/backend/eco.odb
    d690847509efe0a6fc52463e498675946c5b2d4a8b71180b9bd61bf7c88336f5  build/compact/backend/final.odb
    3026bb9bf501892b05619e4cc5424ae118af9345e347283a15baefe575ca31c4  build/compact/backend/final.v
    acb03b4d29de14dd32194d0b656d044dcf9fa91476683d19a9311204a748f32d  build/compact/backend/final.gds

Not run
-------

* No review was held of the RTL repairs. The decoder's new refusal rule was argued for
  deadlock and bound, and one of its cases (a message started after the waiting packet fits
  again) was simulated only through the mutant check.
* The compact die's ECO took out eight pads of one branch, more than the two that the same
  step took out on the first build's final database. We did not work out why the routed
  database needed more; the sign-off and the clock tree report judge the result.
* ``make ci`` passed on fresh clones of a0add82 (5.9 minutes) and of 6270a34 (5.2 minutes),
  each with an empty home folder. In the second, mutant 27 was caught or set aside and 6, 30
  and 104 survived.
