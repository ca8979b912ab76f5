Clock buffer choice, run cts-buffers
====================================

In run full-b1679b6 the tree builder chose sg13g2_buf_16 for the root, the
branches and the leaves: 3,182 clock buffers, 0.145 mm² of the 1.017 mm² of
cells, and 64.8 mW of the 159.8 mW of power in the clock network. The
utilisation came to 56.1% against 52%.

We ran the clock-tree stage three times from the placed database of the RTL
at 97ad3e6, with the estimates and margins of set_rc.tcl and the clock mux
input on the SRAM branch, changing only the tree builder's buffers:

=====================================  =================  =================  =================
variant                                v1                 v2                 v3
=====================================  =================  =================  =================
root buffer                            buf_16             buf_16             buf_16
branch buffers                         buf_16             buf_4, buf_8       buf_4, buf_8
leaf buffer                            buf_16             buf_4              buf_4
buffer distance (um)                   100                100                200
cell area after the tree (mm²)         1.036              0.976              0.971
buf_16 / buf_8 / buf_4 cells           3243 / 380 / 173   915 / 2166 / 703   1157 / 1393 / 703
SRAM branch early, slow / fast (ns)    1.007 / 0.499      1.098 / 0.473      0.682 / 0.295
setup after repair, slow (ns)          -0.110             -0.053             -0.087
hold after repair, fast (ns)           +0.028             +0.024             +0.026
=====================================  =================  =================  =================

Variant v3 misses the plan's 0.75 ns (slow) and 0.35 ns (fast) of SRAM
clock earliness, because its shorter register tree brings the register mean
closer to the SRAM branch. We took v2 into flow/config.mk (CTS_ARGS). Its
cell area, 0.976 mm², is the area at freeze from which the outline was
derived (doc/floorplan.rst).
