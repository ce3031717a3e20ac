# expect: lies in the keep-out of
macro = next(inst for inst in block.getInsts() if inst.getMaster().isBlock())
cell = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH"))
edge = macro.getBBox()
cell.setLocation(edge.xMax() + 100, edge.yMin())
