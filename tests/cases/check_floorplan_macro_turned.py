# expect: has its pins on the
turned = {"R0": "R180", "R180": "R0", "R90": "R270", "R270": "R90",
          "MX": "MY", "MY": "MX", "MXR90": "MYR90", "MYR90": "MXR90"}
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
macro.setPlacementStatus("PLACED")
macro.setOrient(turned[macro.getOrient()])
