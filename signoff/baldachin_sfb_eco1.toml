include = "signoff/baldachin_sfb_eco1.limits.toml"
design = "design_eco1.json"

[files]
synth = "build/flow/results/ihp-sg13g2/baldachin_sfb/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/baldachin_sfb/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/baldachin_sfb/eco1/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

# POWER
# The sustained workload's steady window gives peak power, and the block's
# TopMetal2 taps are its only feed points.
[power]
mode = "func"
from_ns = "steady_from_ns"
to_ns = "steady_to_ns"

# SCAN
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in", "test_scan_out"]
stage = "layout"
reason = "scan flops are swapped after floorplan and the eight chains stitched by location after global placement"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["reg_rdata[27]", "reg_rdata[28]", "reg_rdata[29]", "reg_rdata[30]", "reg_rdata[31]"]
reason = "no register of the map has a field above bit 26, so these bits read 0"

[[allow]]
what = "unread_input"
names = ["reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has a field above bit 26, so these bits are ignored on writes"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a two-flop synchroniser in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "cfg_rst_n"]
modes = ["shift"]
reason = "in test mode the reset synchronisers pass the pins straight through, so scan controls every reset directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_regport.req_level", "u_regport.ack_level"]
reason = "request and acknowledge levels of the register port handshake"

[[crossing]]
scheme = "qualified"
from = ["u_regport.held_addr", "u_regport.held_we", "u_regport.held_wdata", "u_regport.read_hold"]
reason = "held while the request or acknowledge level that qualifies them is stable; the receiving side loads them on the synchronised edge"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_scan_en", "test_scan_in"]
reason = "test pins, held at 0 in functional operation"

# FAULTS
[[fault]]
patch = "tests/faults/mbist_stuck_bit_eco1.patch"
fails = "bench:run/test=mbist"

# ECO 1 AGAINST RELEASE 1.1
# The release's routed database is the start. Ports, pins, their order, the
# outline, every start cell's place and the clock tree are kept.
[frozen]
start = "build/flow/results/ihp-sg13g2/baldachin_sfb/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# Written by eco/scripts/frozen_except.py from the patch report of run
# eco1-dev (build/eco1/patch.txt)
except = [
  # gates of the old read hold select left without loads (EC-2)
  "_54333_",
  "_54334_",
  "_54335_",
  "_54336_",
  "_54337_",
  "_54338_",
  "_54339_",
  "_54340_",
  "_54341_",
  "_54342_",
  "_54343_",
  "_54344_",
  "_54345_",
  "_54346_",
  "_54347_",
  "_54348_",
  "_54349_",
  "_54350_",
  "_54351_",
  "_54352_",
  "_54353_",
  "_54354_",
  "_54355_",
  "_54356_",
  "_54357_",
  "_54358_",
  "_54359_",
  "_54360_",
  "_54361_",
  "_54362_",
  "_54363_",
  "_54364_",
  "_54365_",
  "_54366_",
  "_54367_",
  "_54368_",
  "_54369_",
  "_54370_",
  "_54371_",
  "place8372",
  "place8373",
  "place8374",
  "place8375",
  "place8376",
  "place8377",
  "place8720",
  # new flops on existing clock leaves
  "clip_node[0]$_DFF_PN0_",
  "clip_node[1]$_DFF_PN0_",
  "clip_node[2]$_DFF_PN0_",
  "u_ingress.clip_slot[0]$_DFF_PN0_",
  "u_ingress.clip_slot[1]$_DFF_PN0_",
  "u_ingress.clip_slot[2]$_DFF_PN0_",
  "u_ingress.clip_slot[3]$_DFF_PN0_",
  "u_ingress.clip_slot[4]$_DFF_PN0_",
  "u_ingress.clip_slot[5]$_DFF_PN0_",
  "u_ingress.clip_slot[6]$_DFF_PN0_",
  "u_ingress.clip_slot[7]$_DFF_PN0_",
  "u_ingress.lq_wr_slot[0]$_DFF_PN0_",
  "u_ingress.lq_wr_slot[1]$_DFF_PN0_",
  "u_ingress.lq_wr_slot[2]$_DFF_PN0_",
  "u_regport.clip_bits[0]$_DFF_PN0_",
  "u_regport.clip_bits[10]$_DFF_PN0_",
  "u_regport.clip_bits[1]$_DFF_PN0_",
  "u_regport.clip_bits[2]$_DFF_PN0_",
  "u_regport.clip_bits[3]$_DFF_PN0_",
  "u_regport.clip_bits[4]$_DFF_PN0_",
  "u_regport.clip_bits[5]$_DFF_PN0_",
  "u_regport.clip_bits[6]$_DFF_PN0_",
  "u_regport.clip_bits[7]$_DFF_PN0_",
  "u_regport.clip_bits[8]$_DFF_PN0_",
  "u_regport.clip_bits[9]$_DFF_PN0_",
  "u_regport.read_clip_page$_DFF_P_",
]
reason = "ECO 1 removes the gates of the old read hold select that the change leaves without loads (EC-2), and hangs its new flops on existing clock leaves"

# Twice the cells that the patched synthesis predicts: the fan-in cones and
# new registers copied in (423), and the released synthesis's cells that the
# change leaves without loads (39), as eco/scripts/cone_patch.py counts them.
[[goal]]
figure = "cells_added"
max = 846

[[goal]]
figure = "cells_removed"
max = 78

[[goal]]
figure = "cells_moved"
max = 0
