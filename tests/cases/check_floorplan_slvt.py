# expect: SLVT share
logic = [inst for inst in block.getInsts() if inst.getMaster().getName().endswith("_ASAP7_75t_L")]
for inst in logic[: len(logic) // 2]:
    faster = db.findMaster(inst.getMaster().getName()[:-1] + "SL")
    if faster is not None:
        inst.swapMaster(faster)
