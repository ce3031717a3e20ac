# expect: port ps_syn_valid is on the south edge
bterm = block.findBTerm("ps_syn_valid")
for bpin in bterm.getBPins():
    for shape in list(bpin.getBoxes()):
        layer = shape.getTechLayer()
        width = shape.xMax() - shape.xMin()
        height = shape.yMax() - shape.yMin()
        bottom = block.getDieArea().yMin()
        odb.dbBox.create(bpin, layer, shape.xMin(), bottom, shape.xMin() + width, bottom + height)
        odb.dbBox.destroy(shape)
