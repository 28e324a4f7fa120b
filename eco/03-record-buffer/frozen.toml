# Frozen layout of the top's ECO 03-record-buffer against the routed layout it starts from.
# Written by flow/frozen_except.py from the ECO stage's list of changes
# (make eco-frozen-03-record-buffer); do not edit by hand.
[frozen]
start = "build/eco/03-record-buffer/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # Gates that the patch leaves without loads, swept (32)
  "_42865_",
  "_50649_",
  "_50805_",
  "_59224_",
  "_59225_",
  "_64360_",
  "_64914_",
  "_64915_",
  "_64916_",
  "_64917_",
  "_64918_",
  "_64919_",
  "_64920_",
  "_64921_",
  "_64946_",
  "_64947_",
  "_64948_",
  "_64949_",
  "_64950_",
  "_64951_",
  "_64952_",
  "_64953_",
  "_64954_",
  "_64955_",
  "_64956_",
  "_64957_",
  "_64958_",
  "_64959_",
  "_64964_",
  "_68756_",
  "hold26472",
  "hold26771",
  # Registers that the fix adds, each a new sink of the clock tree (0)
  # Leaf buffers beside existing leaves, for the new registers, where no leaf within reach had room (0)
  # Spare reset flops of the spare field, whose clock pins are tied low (0)
]
reason = "The fix of the record buffer changes the cone of the read-out count of the record buffer, so its new gates are added and the gates that the old cone no longer uses are removed"
