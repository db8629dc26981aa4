release-2.1: both dies laid out with the decoder's buffer claim repaired
=========================================================================

This run is the release run of release 2.1. Its only netlist change is in the packet decoder:
a ``BUF_READ`` or ``MBIST`` claims the trace buffer against a trace start only while it is
answered OK. Both dies were laid out from it on one clean clone with an empty build folder,
signed off, recorded in ``runs/signoff.csv`` and judged by sign-off's release bars. The
machine's stage checksum lists name its CPU as AMD EPYC with 15 logical CPUs.

The fault
---------

A trace start that met the decode or response cycle of any ``BUF_READ`` or ``MBIST`` was
dropped, even when the packet was answered ERROR and so never owned the buffer. The decoder's
claim was ``(state_q != IDLE) && (opcode == OP_BUF_READ || opcode == OP_MBIST)``, whatever the
packet's status, and it reaches the encoder's ``buffer_busy``. The new checks of ``test=trace``
failed on that RTL with 17 errors, among them::

  ERROR 274778.1 ns cycle 32971: start at the decode of a BUF_READ of count 0: STATUS 00040000, expected trace ON, owner trace and START_DROPPED clear
  ERROR 427115.3 ns cycle 51250: host BUF_READ past location 6143, start 6 edges after Update-DR: STATUS 00040000, ...

The claim now also needs the packet's status to be OK, in DECODE the status that the decoder
is about to load and after it the loaded one (0ab7c31). A packet answered ERROR or REFUSED
claims nothing, and a packet that takes the buffer keeps its behaviour, so a start at the edge
that executes it is dropped. The bench passed 15 of 15 items on the repaired RTL before the
layout started.

How it ran
----------

A clean clone with the repaired RTL ran ``make signoff SIGNOFF_RECORD=--record`` into an empty
build folder, both dies side by side at eight and seven threads. The clone was moved to
0eac858 (the bench checks and documents only, the same RTL) before the sign-off started, so
no stage was redone. The flow from synthesis to the views took about 70 minutes, and the
sign-offs with the own checks about 40 more.

Both levels gave SIGNOFF PASS at the first attempt, every own check passed, and the compact
die's estimate correlation stayed pending at 0.130 ns. Neither die needed a change of scripts
or settings. Sign-off's release bars then ran on the same builds at e37b910, which adds the
records and the pictures. Both gave SIGNOFF PASS, 29 checks passing on each with the record
check 27 of 27. ``.ci/run`` passed on a fresh clone of 9a59d0e with an empty home folder in
4.3 minutes.

Results
-------

=====================================  ===========================  ===========================
figure (slow unless named)             first die                    compact die
=====================================  ===========================  ===========================
setup at placement                     +0.01 ns                     +0.02 ns
global route, before and after repair  -1.130, +0.014 ns; hold      -0.424, +0.038 ns; hold
                                       -0.029 ns at fast            -0.015 ns at fast
detailed route                         20,468 to 0 violations in    24,303 to 0 violations in
                                       six passes; 54 antenna       eight passes; 24 antenna
                                       violations, 111 diodes, 6    violations, 36 diodes
                                       left to the ECO
shift stage's hold repair              22 buffers                   52 buffers
ECO start                              +0.076 ns, hold -0.048 ns,   -0.093 ns, hold -0.018 ns,
                                       1 capacitance and 8 fanout   7 fanout pins
                                       pins
ECO steps                              electrical, setup, hold,     electrical, clock_skew (5
                                       electrical                   pads out), bank_clock (1
                                                                    buffer), setup, hold,
                                                                    electrical
setup, hold after the ECO (sign-off)   +0.131 ns, +0.041 ns (fast)  +0.068 ns, +0.040 ns (fast)
worst setup path                       ``bus_haddr[10]`` to a       ``u_config.header_q[0]`` to
                                       clock gate enable            ``u_config.read_data_q[23]``
clk_sys skew, tck skew                 0.485 ns, 0.124 ns           0.439 ns, 0.219 ns
clk_sys insertion (earliest, latest)   2.612, 3.097 ns              2.454, 2.893 ns
delay cells                            285                          261
power full, watch-only, idle, MBIST    24.32, 8.87 (36.5%), 2.05    24.10, 8.63 (35.8%), 1.89
                                       (8.4%), 13.91 mW             (7.8%), 13.13 mW
IR drop, sign-off and scaled           0.32%, 0.55%                 0.30%, 0.51%
logic cells, sign-off's cell area      544,010 um2, 561,981 um2     539,000 um2, 552,860 um2
spares                                 1,064 in 76 groups,          840 in 60 groups, 133.0 um
                                       119.8 um
decap                                  800.0 pF                     336.0 pF
wire, vias                             2,526,901 um, 243,870        2,387,937 um, 251,829
mutants, coverage                      28 of 30, 20 of 20; 98.7%    the same
                                       and 97.4%
=====================================  ===========================  ===========================

Against run release-2.0:

=====================================  ===================  ===================  ===================  ===================
figure                                 first die, 2.0       first die, 2.1       compact die, 2.0     compact die, 2.1
=====================================  ===================  ===================  ===================  ===================
setup, hold (sign-off)                 +0.143, +0.056 ns    +0.131, +0.041 ns    +0.066, +0.031 ns    +0.068, +0.040 ns
clk_sys skew                           0.466 ns             0.485 ns             0.445 ns             0.439 ns
delay cells                            287                  285                  230                  261
idle power, watch-only share           2.09 mW, 36.5%       2.05 mW, 36.5%       2.01 mW, 37.1%       1.89 mW, 35.8%
synthesized cells                      20,365               20,266               20,365               20,266
=====================================  ===================  ===================  ===================  ===================

The repair moved synthesis by 99 cells (20,266 against 20,365) and gave both dies a new
placement. The first
die's clk_sys skew rose to 0.485 ns, 15 ps inside its limit, with the earliest pin at bank 0_3's
``A_CLK`` and the latest at an ``A_DOUT`` register. The shift stage's hold repair added 22
buffers on the first die, against 72 in release 2.0, and the delay cells stay within 15 of
their limit of 300. The compact die's clock_skew step took out five pads, four of them for 34
sinks each. Its bank path correlation is 0.130 ns, against 0.286 ns in run
release-2.0, with every one of the ten worst paths at 1.44 ns of slack or more.

Stage checksums
---------------

The first die (``build/checksums.txt``)::

    # host: AMD EPYC, 15 logical CPUs
    7587dfa221754bffc46f3cd07cc193e26daf727f922cffcd1f64d684f0bf77e9  build/flow/synth.v
    617769981a75b364ca62b5c8404bcb003fdddc01ae34e479aa59960e7c132681  build/flow/floorplan.odb
    f3a8e2d8fc8cd41904782aa57ac9038ffa236f9d6dacac9cbaecf090d3981c18  build/flow/scan.odb
    a4796328d68521c683e95e36863a5d31e5015fa03e13a77f2a71afd8b7eb6b2d  build/flow/pdn.odb
    aced9b2a8d107c4ff7667c72a42ab87cbb1c88c1d4adf6dd242cae9054b693be  build/flow/place_global.odb
    edb8d8a11e045b4a814a60d48857463df2dd51961ac65b2ec94e58d14a26dc0b  build/flow/spares.odb
    b101f5020810f224995406cbd4b9dea7c8da6574027f62ea3257cd36f0396208  build/flow/place_repair.odb
    1b4c46990af902f85ee71b2177c5a95f9ddc7bb0d1810f4fc611d6dbd6c6c7fa  build/flow/place_detail.odb
    40162dd8a5b3440508ce16270d170dadf440b62d625ca8c9e4348058f782a7fa  build/flow/placed.odb
    4d5956885173b09970f7964a54eca8b7abf7b6c58adfaf760f2ebe94925ec9ab  build/backend/scan_stitch.odb
    59959485d0fbc06609edda4a223de6fb1b81dc57d21fa18a9f4dd80d2f06dfd0  build/backend/cts.odb
    54e01bdd54b04fe6c83efe21f6b5813c27f848d7a839c305b781603f13ca0ec7  build/backend/cts_shift.odb
    08a3f6828c47b3592404cc8adbe5b95ed04c1c56619022e39b9a4e98673122c6  build/backend/global_route.odb
    8815e6b0b35753cfab82e477299af45f45174fb4bc5057ac922d0ac329e3cbb7  build/backend/detail_route.odb
    93dd663bc821b0ccb2174b2c2ddcada2b687d9fdb7107e1a4f871a7bad0b7e0f  build/backend/route.odb
    564da8d89cb9a409d790c2585cb5ccce822d7453b5af1059b43dd3f7b70992b0  build/backend/eco/start.odb
    2bd5d770db2a2c0eec2de07426483d5b1a1d1468aa50282fe65f15dcd52cc348  build/backend/eco/step1-electrical.odb
    8934f6562c05994c9e32962cc8a2a76bfa449f91699e2d5de2bb553c9ca31952  build/backend/eco/step2-setup.odb
    8f03e1aa382ff03ccda11cbeec85f6ab8af2ef868744cb8074569540eba16e36  build/backend/eco/step3-hold.odb
    ae6c2978ca59a1b5a0afca386c7879344a519ea15115ff3eb0293df15d0b3299  build/backend/eco/step4-electrical.odb
    ae6c2978ca59a1b5a0afca386c7879344a519ea15115ff3eb0293df15d0b3299  build/backend/eco.odb
    ae6c2978ca59a1b5a0afca386c7879344a519ea15115ff3eb0293df15d0b3299  build/backend/final.odb
    def9a6ce786bfdad03734db47fdb66efbd5891fed03bbf7eb686f9087b00e559  build/backend/final.v
    f3c45a87c5e4256a531b18f3505ab6645e8cb073d381df38b9e2a7b97e989d11  build/backend/final.gds

The compact die (``build/compact/checksums.txt``)::

    # host: AMD EPYC, 15 logical CPUs
    7587dfa221754bffc46f3cd07cc193e26daf727f922cffcd1f64d684f0bf77e9  build/compact/flow/synth.v
    d17e373d196207e19c95bb1798df50c624cac663e494b3c0613fa42244963353  build/compact/flow/floorplan.odb
    fb56abf2f816902b0e37d8be99d7471bc44dda7776f6cf6ee6f02aac00cb74bb  build/compact/flow/scan.odb
    8df82c670cd202b608c5685145682dcbca1e64b757050d86057d6542f76776cd  build/compact/flow/pdn.odb
    6b15d251053fb2f9c48d1b7f95fff414926ee05f39303c3573a969f8e8e0fa5d  build/compact/flow/place_global.odb
    74ff81d90f362b31e589eadae1e013aa2e496a0ace9b7ce8171b3103aa31d1b2  build/compact/flow/spares.odb
    86fb7c511d332f0a7ee8e50d8ae92460008b3d1831c475d74e680ac458e1a4f9  build/compact/flow/place_repair.odb
    e8fc41b110af0d3e81e7d33d00b2135afc93f91609bc8ac676d7c872ddf08efd  build/compact/flow/place_detail.odb
    80df369daf106b3ca79f2d8c729e41218c078ed5f266daba7021f4b2e922131f  build/compact/flow/placed.odb
    aafa981abfc62428708feb993a7d2f4e4edbcd8585ef9938232bdc02f9f9d7a5  build/compact/backend/scan_stitch.odb
    e465f2bca700915e51e5670fcaa73d1282402e1feea6d500d9eb4610c3389ea9  build/compact/backend/cts.odb
    9f681468b8dbf6f9109667a705d6baf96802821d98f213a7833beb691c93ca7c  build/compact/backend/cts_shift.odb
    b9f65674186c3be8f051abe575751e6d30f08af46b425e9c6c836c953af9e8e2  build/compact/backend/global_route.odb
    78c0dcb6570ac8aebec3516abdc6272d6c51e87040f57a1af9e33e89d96ffb1b  build/compact/backend/detail_route.odb
    0ac5d0a91aa3e92ee3b8dc599ce6ab40b664561a720db05bea6974234f51e112  build/compact/backend/route.odb
    67f5db8e4937a299d4a2f036e3d84fa390c9c368ffb573e99f70a1652a827204  build/compact/backend/eco/start.odb
    d475222a0ad4094be1de385209e7fc928025d37d847f4578fcf057a41dc6c2ee  build/compact/backend/eco/step1-electrical.odb
    d2f9d96d1c9c6f57bd0b8618e53dc70c40521baa7edba261dc146f218c79ad7b  build/compact/backend/eco/step2-clock_skew.odb
    81d1d805c855a1ee678b62f0ec80e7fdd963cae58ec1d60080b1db8fdc23a3ef  build/compact/backend/eco/step3-bank_clock.odb
    69b68db5ab30d7ded0e757053a5c087b7ba31848b7c095d91affc6f451a031eb  build/compact/backend/eco/step4-setup.odb
    09021771d76eaee86aafedf36852c8bf962a6912c56c4b87c9e2286ad0228e1d  build/compact/backend/eco/step5-hold.odb
    ccc9c891c1eab47eb91ce214ef734879acffd6274f2623377ab91dd8818c3046  build/compact/backend/eco/step6-electrical.odb
    ccc9c891c1eab47eb91ce214ef734879acffd6274f2623377ab91dd8818c3046  build/compact/backend/eco.odb
    ccc9c891c1eab47eb91ce214ef734879acffd6274f2623377ab91dd8818c3046  build/compact/backend/final.odb
    fae7b8ae288bd58b20340f9768e7595dc5c9b0062f05cc562859d18ba24140af  build/compact/backend/final.v
    7d28158af0d1fa9e29317ce0553e398c6818fca04af9aa6c5dcdf298e5f17b67  build/compact/backend/final.gds

Not run
-------

* The repair changes no unit's structure, and no design review was held of it.
* The run was not repeated, so the stage checksums of release 2.1 have not been reproduced.
* Why the shift stage's hold repair needed 72 buffers on release 2.0's first die and 22 here
  was not traced.
* The first die's ``jtag_trst_n`` input buffer was placed about 850 um south of its pin, so
  the timing model gives the pin 271.9 fF (34.8 fF in run release-2.0). Sign-off's checks pass
  on it, and the integration notes give the load. The placement was not changed.
