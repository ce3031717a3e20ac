# expect: chain 1 has 0 ways on
port = block.findBTerm("scan_in[1]")
for iterm in list(port.getNet().getITerms()):
    if iterm.isInputSignal():
        iterm.disconnect()
