# Frozen layout of the top's ECO 01-r46 against the routed layout it starts from.
# Written by flow/frozen_except.py from the ECO stage's list of changes
# (make eco-frozen-01-r46); do not edit by hand.
[frozen]
start = "build/eco/01-r46/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates that the patch leaves without loads, swept (45)
  "_41081_",
  "_41099_",
  "_41158_",
  "_44103_",
  "_49050_",
  "_49051_",
  "_49052_",
  "_49305_",
  "_49306_",
  "_49647_",
  "_49648_",
  "_49667_",
  "_49670_",
  "_50277_",
  "_50611_",
  "_52460_",
  "_58009_",
  "_58083_",
  "_59175_",
  "_59285_",
  "_59815_",
  "_63665_",
  "_63858_",
  "_63860_",
  "_64059_",
  "_64060_",
  "_64480_",
  "_64483_",
  "_67259_",
  "_67724_",
  "_68102_",
  "_68543_",
  "_68544_",
  "_68545_",
  "_68546_",
  "_68556_",
  "_68557_",
  "_68589_",
  "_71074_",
  "_71075_",
  "_71076_",
  "fanout11201",
  "fanout12929",
  "hold26658",
  "load_slew14450",
  # Registers that the fix adds, each a new sink of the clock tree (4)
  "u_recompress.u_host_fifo.closed_core_delayed$_DFF_PP0_",
  "u_recompress.u_host_fifo.u_closed_sync.first_stage$_DFF_PP0_",
  "u_recompress.u_host_fifo.u_closed_sync.q$_DFF_PP0_",
  "u_recompress.u_host_fifo.write_closed$_DFF_PP0_",
  # Leaf buffers beside existing leaves, for the new registers, where no leaf within reach had room (2)
  "eco_clkbuf_1",
  "eco_clkbuf_2",
  # Spare reset flops of the spare field, whose clock pins are tied low (16)
  "spare_0_10",
  "spare_12_10",
  "spare_16_10",
  "spare_20_10",
  "spare_24_10",
  "spare_28_10",
  "spare_32_10",
  "spare_36_10",
  "spare_40_10",
  "spare_44_10",
  "spare_48_10",
  "spare_4_10",
  "spare_52_10",
  "spare_56_10",
  "spare_60_10",
  "spare_8_10",
]
reason = "The fix of design review row R-46 adds four registers to the host FIFO and changes the cones of its flush, so the gates that the old cone no longer uses are removed, the new registers join the core and host clock trees (through leaf buffers added beside existing leaves where no leaf within reach had room), and the spare field adds reset flops whose clock pins are tied low"
