# Frozen layout of the top's ECO 02-recompress against the routed layout it starts from.
# Written by flow/frozen_except.py from the ECO stage's list of changes
# (make eco-frozen-02-recompress); do not edit by hand.
[frozen]
start = "build/eco/02-recompress/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates that the patch leaves without loads, swept (73)
  "_42655_",
  "_43998_",
  "_43999_",
  "_44000_",
  "_44001_",
  "_44002_",
  "_44003_",
  "_44004_",
  "_44005_",
  "_44006_",
  "_44007_",
  "_44008_",
  "_44009_",
  "_44010_",
  "_44011_",
  "_44075_",
  "_44077_",
  "_44079_",
  "_44082_",
  "_44083_",
  "_44084_",
  "_44087_",
  "_44088_",
  "_44102_",
  "_51913_",
  "_51971_",
  "_51972_",
  "_51973_",
  "_51974_",
  "_52383_",
  "_58925_",
  "_58926_",
  "_58927_",
  "_58928_",
  "_58929_",
  "_58930_",
  "_58931_",
  "_58932_",
  "_58933_",
  "_58934_",
  "_58935_",
  "_58936_",
  "_64622_",
  "_64623_",
  "_64624_",
  "_64625_",
  "_64626_",
  "_64627_",
  "_64628_",
  "_64629_",
  "_64630_",
  "_64631_",
  "_64632_",
  "_64805_",
  "_64887_",
  "_64935_",
  "_64936_",
  "_64937_",
  "_64938_",
  "_64939_",
  "_64940_",
  "_64941_",
  "_64942_",
  "_68530_",
  "_68577_",
  "_69026_",
  "_69028_",
  "_69029_",
  "_69030_",
  "_69031_",
  "remap21008",
  "remap21009",
  "u_recompress.u_host_fifo.u_host_reset_sync.first_stage$_DFF_PP0__2023",
  # Registers that the fix adds, each a new sink of the clock tree (2)
  "u_recompress.u_host_fifo.u_host_reset_catch.first_stage$_DFF_PP0_",
  "u_recompress.u_host_fifo.u_host_reset_catch.q$_DFF_PP0_",
  # Leaf buffers beside existing leaves, for the new registers, where no leaf within reach had room (0)
  # Spare reset flops of the spare field, whose clock pins are tied low (0)
]
reason = "The fixes of the record buffer, the window check and the host reset add the two registers of the host reset synchronizer, each a new sink of the core clock tree, move the loads of the old ready of the record buffer to its new one and change the cones of the window check and of the start and abort of the engine, so the gates that the old cones no longer use are removed"
