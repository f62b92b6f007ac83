Runs
====

Each row is one run that decided something, failed ones too. Setup is at SS and
hold at FF in the functional mode, unless the record says otherwise; before
routing the parasitics are estimated. Area is the flow's design area, cells and
macros (for the top, the eight lanes count as macros; for a lane, its cells and
SRAMs in its die); n/r is not recorded. DRC is the router's markers, or the
sign-off deck's violations once signed off.

==========================  =====  ==================  ===============  ========  ========  =========  ========  =======  ==============  ==========================
run                         level  sources             stage            WNS (ps)  TNS (ps)  hold (ps)  overflow  DRC      area (um2)      record
==========================  =====  ==================  ===============  ========  ========  =========  ========  =======  ==============  ==========================
RTL estimate, first         lane   before 0244897      synthesis        -917      n/a       n/a        n/a       n/a      n/a             lane-rtl-timing.rst
RTL estimate, restructured  lane   0244897             synthesis        +61.7     0         n/a        n/a       n/a      n/a             lane-rtl-timing.rst
first pass, placed          lane   e1e20d2             placement        +203.1    0         n/a        n/a       n/a      4,443           lane-first-pass.rst
first pass, tree            lane   e1e20d2             clock tree       +150.7    0         +10.7      n/a       n/a      n/r             lane-first-pass.rst
first pass, global route    lane   e1e20d2             global route     +120.5    0         +11.7      0         n/a      n/r             lane-first-pass.rst
first pass, detailed route  lane   e1e20d2             route            +140.4    0         +6.6       0         3        n/r             lane-first-pass.rst
regions, cells moved        top    fe5d53f             placement        -1,343.5  -217,927  +13.8      n/a       n/a      n/r             top-first-pass.rst
free placement              top    fe5d53f             placement        -13.7     -15.8     +12.5      0         n/a      n/r             top-first-pass.rst
fenced units                top    8c7ac43             placement        +7.8      0         +12.1      0         n/a      n/r             top-first-pass.rst
second pass, routed         lane   5b5fb00             route            +130.9    0         +5.9       0         0        n/r             lane-signoff.rst (earlier)
hold repair, signed off     lane   5b5fb00             final            +129.8    0         +7.8       0         0        4,666 in 8,440  lane-signoff.rst (earlier)
first tree                  top    4c76771             clock tree       -42.2     -236      +7.1       n/a       n/a      n/r             top-tree.rst
first global route          top    4c76771             global route     -38.5     -194      0.0        0         n/a      n/r             top-tree.rst
rebuilt lane, sign-off      lane   1705cc8             final            +132.0    0         +11.2      0         0        4,643 in 8,432  lane-signoff.rst
trial, fences and hold      top    99e376a             global route     -5.0      -13.8     -1.2       0         n/a      74,460          top-gds.rst
east reset synchronizer     top    1705cc8             global route     -87.2     -236      +4.4       0         n/a      n/r             top-gds.rst
full run, global route      top    99e2237             global route     +6.2      0         +7.9       0         n/a      74,427          top-gds.rst
full run, detailed route    top    99e2237             route (stopped)  n/a       n/a       n/a        n/a       ~14,100  74,427          top-gds.rst
wider AXI fence, 0.5        top    1af3ece             global route     +7.4      0         +3.6       0         n/a      74,410          top-gds.rst
wider AXI fence, routed     top    1af3ece             route (stopped)  n/a       n/a       n/a        n/a       8,114    74,410          top-gds.rst
M2 and M3 held back         top    9273d7e             global route     -2.8      -7.1      +4.8       0         n/a      74,420          top-gds.rst
four capped route passes    top    d4d9786             route            -11.6     -26.9     -1.1       n/a       3,053    74,420          top-gds.rst
routed top, sign-off        top    c510dba             final            -16.3     -45.1     -1.3       n/a       n/r      74,420          top-gds.rst
delay cells, trial          top    before 7995b7f      global route     +0.4      0         +4.6       0         n/a      74,317          top-gds.rst
delay and tie cells         top    7995b7f             global route     +9.8      0         +7.1       0         n/a      74,350          top-gds.rst
SRAM clocks, nearest early  lane   before de7b2e5      final            +131.5    0         +11.4      0         0        4,671 in 8,432  lane-clock-budgets.rst
SRAM clocks, latest early   lane   de7b2e5             final            +138.8    0         +10.3      0         0        4,715 in 8,432  lane-clock-budgets.rst
tie cells, routed           top    7995b7f             route            +13.7     0         -1.5       n/a       320      74,350          top-gds.rst
tie cells, sign-off         top    7995b7f             final            +9.1      0         -0.5       n/a       33,655   74,350          top-gds.rst
new lane, global route      top    9f6aa34, old grid   global route     +10.9     0         +2.1       0         n/a      74,339          top-gds.rst
new lane, routed            top    9f6aa34, old grid   route            +3.2      0         +4.3       n/a       178      74,339          top-gds.rst
new lane, partial sign-off  top    9f6aa34, old grid   final            -3.4      -3.4      -3.5       n/a       140      74,339          top-gds.rst
spread corners, groute      top    b4c9cb4             global route     -24.1     -24.1     +2.0       0         n/a      74,455          top-gds.rst
swap repair, rebuilt top    top    9f6aa34, 23bfcba    final            +10.3     0         +4.2       n/a       n/r      74,339          top-gds.rst
spread corners, routed      top    b4c9cb4             route            -66.6     -243.6    +0.8       n/a       85       74,455          top-gds.rst
swap repair, sign-off       top    b15bdbd             final            +8.1      0         +8.7       n/a       2        74,455          top-gds.rst
spine balance, sign-off     top    c492084             final            +9.4      0         +8.4       n/a       2        74,455          top-gds.rst
8 um keep-out, groute       top    c57e092 trial       global route     n/r       n/r       n/r        97        n/a      n/r             top-gds.rst
8 um, spine only, groute    top    c57e092 trial       global route     -1,006.6  -23,784   +1.2       0         n/a      n/r             top-gds.rst
chains by leaf, groute      top    c57e092             global route     +10.4     0         -3.8 (SS)  0         n/a      73,940          top-gds.rst
lane ECO, sign-off          lane   9fc7eaa             final            +139.0    0         +10.2      0         0        n/r             lane-eco.rst
top on ECO lane, sign-off   top    f4e728f, c492084    final            +9.4      0         +8.4 (SS)  n/a       2        74,455          lane-eco.rst
interleaved pins, groute    top    1b08185             global route     +9.9      0         +9.9 (SS)  0         n/a      n/r             top-gds.rst
interleaved pins, routed    top    1b08185             route (stopped)  n/a       n/a       n/a        n/a       3,857    n/r             top-gds.rst
buffers join the fence      top    1b08185 trial       placement        -0.1      -0.1      +12.1      n/a       n/a      n/r             top-gds.rst
east strip, groute          top    1b08185 trial       global route     -1,185.1  -104,781  +4.8 (SS)  n/r       n/a      n/r             top-gds.rst
strip, buffers join fence   top    1b08185 trial       placement        -11.0     -40.4     +12.1      n/a       n/a      n/r             top-gds.rst
fences off before buffers   top    1b08185 trial       global route     +5.9      0         +11.2      0         n/a      n/r             top-gds.rst
strip, fences off, groute   top    1b08185 trial       global route     -12.5     -20.2     +6.1 (SS)  0         n/a      n/r             top-gds.rst
ECO, rule off kept nets     top    08c427b, c492084    route (killed)   n/r       n/r       n/r        n/a       1,232    n/r             top-gds.rst
clean run, lane sign-off    lane   84e2211 (de7b2e5)   final            +138.8    0         +10.3      0         0        n/r             signoff-run.rst
clean run, lane ECO         lane   84e2211 (9fc7eaa)   final            +139.0    0         +10.2      0         0        n/r             signoff-run.rst
clean run, top route        top    15efbc0             route            +9.5      0         +3.1       n/a       39       n/r             signoff-run.rst
clean run, top repair       top    15efbc0             repair           +9.5      0         +8.1       n/a       n/r      n/r             signoff-run.rst
strip, fences off, routed   top    1b08185 trial       route (stopped)  n/a       n/a       n/a        n/a       4,056    n/r             top-gds.rst
clean run, top sign-off     top    15efbc0             final            +9.2      0         +8.1       n/a       2        73,979          signoff-run.rst
clean run, top ECO          top    15efbc0 (9fc7eaa)   final            +9.2      0         +8.1       n/a       2        73,979          signoff-run.rst
routed top, IR only         top    15efbc0             route            n/a       n/a       n/a        n/a       n/a      73,979          signoff-run.rst
synthesis, sorted wires     top    1171850 trial       synthesis        n/a       n/a       n/a        n/a       n/a      n/r             top-synth-order.rst
release 1.0, rfc_lane       lane   15efbc0 (de7b2e5)   final            +138.8    0         +10.3      n/a       0        n/r             signoff-run.rst
release 1.0, rfc_lane_eco   lane   15efbc0 (9fc7eaa)   final            +139.0    0         +10.2      n/a       0        n/r             signoff-run.rst
release 1.0, rfc_top        top    15efbc0             final            +9.2      0         +8.1       n/a       2        73,979          signoff-run.rst
release 1.0, rfc_top_eco    top    15efbc0 (9fc7eaa)   final            +9.2      0         +8.1       n/a       2        73,979          signoff-run.rst
lane pins one group, tree   top    c74f082             clock tree       +14.5     0         +8.0 flow  n/a       n/a      n/r             top-after-release.rst
lane pins one group         top    c74f082             global route     +16.5     0         +8.8 flow  0         n/a      n/r             top-after-release.rst
gate moved to its part      top    ea6873c             clock tree       +15.1     0         +7.6 flow  n/a       n/a      n/r             top-after-release.rst
gate moved to its part      top    ea6873c             global route     +0.6      0         -1.5       0         n/a      74,090          top-after-release.rst
gate moved to its part      top    ea6873c             route (stopped)  n/a       n/a       n/a        n/a       1,425    n/r             top-after-release.rst
tile gates whole, tree      top    d8e9d08             clock tree       +15.4     0         +4.1 flow  n/a       n/a      n/r             top-route-1.1.rst
tile gates whole            top    d8e9d08             global route     +5.8      0         +13.1      0         n/a      74,028          top-route-1.1.rst
tile gates without trees    top    a533657             global route     +11.5     0         +15.0      0         n/a      73,972          top-route-1.1.rst
gates put back, tree        top    d8e9d08 trial       clock tree       n/r       n/r       n/r        n/a       n/a      n/r             top-route-1.1.rst
tile gates whole, routed    top    d8e9d08             route            +0.9      0         +7.2 flow  n/a       0        n/r             top-route-1.1.rst
release 1.1 run, lane       lane   a533657             final            +138.5    0         +11.2      n/a       0        n/r             signoff-run.rst
release 1.1 run, lane ECO   lane   a533657             final            +139.1    0         +11.3      n/a       0        n/r             signoff-run.rst
release 1.1 run, top        top    d8e9d08             final            +2.8      0         +9.6       n/a       0        74,028          signoff-run.rst
release 1.1 run, top ECO    top    d8e9d08 (a533657)   final            +2.8      0         +9.6       n/a       0        74,028          signoff-run.rst
release bars, rfc_top       top    d8e9d08 (df5dfed)   final            +2.8      0         +9.6       n/a       0        74,028          signoff-run.rst
release bars, rfc_top_eco   top    d8e9d08 (df5dfed)   final            +2.8      0         +9.6       n/a       0        74,028          signoff-run.rst
lanes below target, tree    top    c7f0d15             clock tree       +15.4     0         +4.1 flow  n/a       n/a      n/r             top-route-1.1.rst
lanes below target          top    c7f0d15             global route     -1.7      -1.7      +12.7      0         n/a      74,030          top-route-1.1.rst
lanes below target, routed  top    c7f0d15             route            +5.1      0         +7.6 flow  n/a       1        n/r             top-route-1.1.rst
lanes below target, repair  top    c7f0d15             repair           +7.6      0         +10.4      n/a       0        n/r             top-route-1.1.rst
release 1.1, rfc_lane       lane   c03f1ed (a533657)   final            +138.5    0         +11.2      n/a       0        n/r             signoff-run.rst
release 1.1, rfc_lane_eco   lane   c03f1ed (a533657)   final            +139.1    0         +11.3      n/a       0        n/r             signoff-run.rst
release 1.1, rfc_top        top    c7f0d15             final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
release 1.1, rfc_top_eco    top    c7f0d15 (a533657)   final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
sign-off script, rfc_top    top    c7f0d15 (22af0b9)   final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
sign-off script, top ECO    top    c7f0d15 (22af0b9)   final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
release bars 1.1, rfc_top   top    c7f0d15 (22af0b9)   final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
release bars 1.1, top ECO   top    c7f0d15 (22af0b9)   final            +7.7      0         +10.4      n/a       0        74,030          signoff-run.rst
rebuild from empty, lane    lane   22af0b9             final            +138.5    0         +11.2      n/a       0        n/r             signoff-run.rst
rebuild from empty, top     top    22af0b9             global route     +0.2      0         +15.0      0         n/a      74,029          signoff-run.rst
rebuild from empty, routed  top    22af0b9             repair           +9.7      0         +10.5      n/a       0        n/r             signoff-run.rst
mirroring on reloaded db    top    fbb8c36             global route     +0.2      0         +15.0      0         n/a      74,029          rebuild-1.2.rst
two builds, lane            lane   ef66037             final            +139.2    0         +12.8      0         0        n/r             rebuild-1.2.rst
two builds, top             top    ef66037             global route     +3.5      0         +15.0      0         n/a      74,009          rebuild-1.2.rst
make signoff 1.2, lane      lane   ef66037             final            +139.8    0         +12.8      n/a       0        2,552 in 8,432  rebuild-1.2.rst
make signoff 1.2, ECO lane  lane   ef66037             final            +139.1    0         +11.5      n/a       0        2,562 in 8,432  rebuild-1.2.rst
reset repair 1, routed      top    ab6cc39             route            +9.5      0         -0.0       n/a       10       n/r             top-reset-repair.rst
reset repair 1, final       top    ab6cc39             final            +9.5      0         +10.3      n/a       10       n/r             top-reset-repair.rst
reset repair, groute        top    dfdf5f3             global route     +10.5     0         +15.0      0         n/a      73,956          top-reset-repair.rst
reset repair, routed        top    dfdf5f3             route            -31.2     -31.2     +8.3       n/a       97       n/r             top-reset-repair.rst
reset repair, final         top    dfdf5f3             final            +7.2      0         +8.3       n/a       97       74,086          top-reset-repair.rst
trees staggered, trial      top    fd0d493 trial       global route     +9.6      0         +15.0      0         n/a      n/r             top-reset-repair.rst
trees staggered, groute     top    fd0d493             global route     +9.5      0         +13.4      0         n/a      74,072          top-reset-repair.rst
trees staggered, routed     top    fd0d493             route            -32.4     -862.4    +7.0       n/a       0        n/r             top-reset-repair.rst
trees staggered, final      top    fd0d493             final            +5.6      0         +9.9       n/a       0        74,072          top-reset-repair.rst
trees staggered, sign-off   top    fd0d493             sign-off (FAIL)  +3.0      0         +9.9       n/a       0        n/r             top-reset-repair.rst
leaves at half, groute      top    37c3e23             global route     +10.8     0         +14.8      0         n/a      74,069          top-reset-repair.rst
leaves at half, routed      top    37c3e23             route            -10.6     -115.6    +7.0       n/a       7        n/r             top-reset-repair.rst
leaves at half, final       top    37c3e23             final            -5.3      -5.3      +9.1       n/a       7        74,069          top-reset-repair.rst
leaves split, tree          top    eb98546             clock tree       +5.2      0         +5.5       n/a       n/a      73,980          top-reset-repair.rst
leaves split, groute        top    eb98546             global route     +11.7     0         +15.0      0         n/a      74,116          top-reset-repair.rst
leaves split, routed        top    eb98546             route            -29.0     -368.6    +5.4       n/a       42       n/r             top-reset-repair.rst
leaves split, final         top    eb98546             final            +4.6      0         +8.0       n/a       42       74,116          top-reset-repair.rst
leaves split, sign-off      top    eb98546             sign-off (FAIL)  +2.9      0         +8.0       n/a       2        n/r             top-reset-repair.rst
gates on a grid, trial      top    eb98546 trial       clock tree       +11.5     0         +8.2       n/a       n/a      n/r             top-reset-repair.rst
chains along tree, groute   top    e525491             global route     +10.2     0         +15.0      0         n/a      74,128          top-reset-repair.rst
chains along tree, routed   top    f6b3fed             route            -22.9     -470.8    +6.9       n/a       0        n/r             top-reset-repair.rst
chains along tree, repair   top    f6b3fed             repair           -3.9      -3.9      +10.4      n/a       0        74,128          top-reset-repair.rst
gate flavours, final        top    c21af33             final            +11.6     0         +10.5      n/a       0        74,128          top-reset-repair.rst
slew swap, final            top    fec2e91             final            +11.6     0         +10.5      n/a       0        74,128          top-reset-repair.rst
slew swap, sign-off         top    fec2e91             sign-off (OPEN)  +11.6     0         +10.5      n/a       0        n/r             top-reset-repair.rst
slew swap, ECO sign-off     top    fec2e91             sign-off (OPEN)  +11.6     0         +10.5      n/a       0        n/r             top-reset-repair.rst
==========================  =====  ==================  ===============  ========  ========  =========  ========  =======  ==============  ==========================
