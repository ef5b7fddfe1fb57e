# Release 1.5 connection changes on the release 1.4 top, one pin a line
# instance            pin  net_before     net_after

# Accept word writes to STATUS, DEPTH and PROGRESS: the write term of the
# address-phase refusal is tied low
_23543_               B3   net10680       spare_17_low

# REVISION: DEPTH reads bit 4 set, ANDed into bit 4's read term ahead of the
# read-enable gate, with index 9 decoded from _10253_ and _10162_
spare_17_oai          A1   spare_17_low   _10253_
spare_17_oai          A2   spare_17_low   _10162_
spare_17_oai          B    spare_17_low   _12316_
spare_17_oai          Y    -              metal_revision_n
spare_17_inverter_0   A    spare_17_low   metal_revision_n
spare_17_inverter_0   Y    -              metal_revision
_19528_               A1   _12316_        metal_revision
