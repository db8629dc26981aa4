correlation-01: the flow's timing against sign-off's on route-02
================================================================

Route-02's worst setup path read -0.045 ns in the flow's ECO session and -0.438 ns at
sign-off, and two ECO attempts aimed at the wrong figure. We compared the two sessions on
route-02's final database, the one that sign-off ran on, and found three differences.

* Parasitics. The flow extracted with the kit's OpenRCX rules and read the nominal SPEF at both
  corners. Sign-off extracts once with the same rules and via resistances and scales the
  capacitance in the SPEF header, by 1.12 at slow and 0.88 at fast.
* Cell Liberty. Sign-off reads the flow platform's copy of the cell library (revision 0.1.3),
  the flow read the kit's revision 0.1.4, whose delay tables differ. With sign-off's SPEF but
  the kit's Liberty, the worst path read -0.579 ns instead of -0.438 ns.
* Order of reading. The port budgets take their reference register from the propagated
  arrivals (``at_mean_arrival``), so the constraints must be read after the parasitics. Read
  before, the scan input's hold budget counted from another register and read +0.083 ns
  where sign-off reads -0.009 ns, all else equal.

The "flow before" column is the old session rebuilt on the same database (the kit's Liberty,
the nominal SPEF at both corners, constraints first)::

    route-02, as the flow read it before
      slow  setup wns   -0.045 ns  tns     -0.045 ns  hold wns    0.152 ns  tns      0.000 ns
      fast  setup wns    0.575 ns  tns      0.000 ns  hold wns    0.014 ns  tns      0.000 ns

The flow now reads the same Liberty, writes one SPEF per corner scaled as sign-off scales
them, reads the constraints after the parasitics in every extracted session, and scales the
capacitance of its placement and global-route estimates by the same factors. The ECO's
measuring session on route-02's database then gave::

    route-02, extracted
      slow  setup wns   -0.438 ns  tns     -1.689 ns  hold wns    0.131 ns  tns      0.000 ns
      fast  setup wns    0.590 ns  tns      0.000 ns  hold wns   -0.007 ns  tns     -0.007 ns
      without scan ports: 10 failing setup endpoints, worst -0.438 ns
    eco figures: setup -0.438 setup_tns -1.689 hold -0.007 hold_tns -0.007 slew 64 capacitance 0 fanout 0

===================================  ==================  ==================  ==================
figure on route-02's database        flow before         flow now            sign-off
===================================  ==================  ==================  ==================
setup WNS, func, slow                -0.045 ns           -0.438 ns           -0.438 ns
failing setup endpoints, slow        1                   10                  10
hold WNS, func, fast                 +0.014 ns           -0.007 ns           -0.009 ns
pins over the slew limit             42                  64                  64
===================================  ==================  ==================  ==================

Hold differs by 2 ps because the flow loads both corners in one session, so
``at_mean_arrival`` picks the register nearest the mean over both, where sign-off picks one
per corner. The flow's hold repair keeps a margin of a few tens of ps for that. Clock-pin
slew at typical is measured by the project's own clock slew check, which now reads the same
corner SPEFs.
