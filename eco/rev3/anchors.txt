# ------------------------------------------------------------------
# anchors.txt   pins where a branch joins a net, where not the nearest
# ------------------------------------------------------------------
# net            pin                reason
u_ola._0758_     u_ola._1394_/Y     the nearest pin, u_ola._1504_/B3, lies beside u_ola._0238_'s wire on B2, and its via breaks that wire's end-of-line spacing
