# Macro input register behind a clock gate
# deliberate test bug: a register that drives a line-buffer input is clocked from a clock gate's output

import sys

import odb

database = sys.argv[1]
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()


# Follow a net back through buffers and inverters to the cell that drives it
def driver_of(net):
    while net is not None:
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        if not inst.getMaster().getName().startswith(("BUF", "INV", "HB")):
            return inst
        net = next(term for term in inst.getITerms() if term.isInputSignal()).getNet()
    return None


# Find a register that drives a data input of a line buffer
victim = None
for macro in block.getInsts():
    if macro.getMaster().getName() != "fakeram_256x128":
        continue
    for term in macro.getITerms():
        if not term.isInputSignal() or term.getMTerm().getSigType() != "SIGNAL":
            continue
        inst = driver_of(term.getNet())
        if inst is not None and inst.findITerm("CLK") is not None and inst.findITerm("GCLK") is None:
            victim = (inst, macro, term.getMTerm().getName())
            break
    if victim:
        break
register, macro, pin = victim

# Pick a clock gate outside the controllers
gate = next(inst for inst in block.getInsts() if inst.getMaster().getName().startswith("ICG")
            and not inst.getName().startswith(("u_core_occ.", "u_rx_occ.")))
gated = gate.findITerm("GCLK").getNet()
print(f"gated_macro_input: {register.getName()} drives {macro.getName()}/{pin}, moving its clock onto {gated.getName()}")

# Reconnect its clock pin and write the database back
clock = register.findITerm("CLK")
clock.disconnect()
clock.connect(gated)
odb.write_db(db, database)
print(f"gated_macro_input: wrote {database}")
