# ------------------------------------------------------------------
# anchors.txt   pins where a branch joins a net, where not the nearest
# ------------------------------------------------------------------
# net            pin                reason
_0904_           _1775_/Y           the nearest pin, _1824_/B1, has no access point beside the frozen wires, nor has its neighbour A1 on net1610
net1610          rebuffer1610/Y     the nearest pin, _1824_/A1, has no access point beside the frozen wires, and the next, _1821_/A1, breaks the end-of-line spacing of _0837_ on A2
u_ola._0647_     rebuffer1362/A     the nearest pin, u_ola._1342_/B1, has no access point beside the frozen wires
u_ola._0238_     u_ola._1398_/A3    the nearest pin, u_ola._1501_/B2, has no access point beside the frozen wires, nor has its neighbour B3 on u_ola._0762_
u_ola._0762_     u_ola._1397_/Y     the nearest pin, u_ola._1501_/B3, has no access point beside the frozen wires
_1380_           _2096_/Y           the nearest pin, _2139_/B2, has no access point beside the frozen wires
u_ola._0763_     u_ola._1398_/Y     the nearest pin, u_ola._1554_/B1, breaks the end-of-line spacing of u_ola._0764_ beside it
