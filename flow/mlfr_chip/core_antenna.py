import os
import re
import sys

from openroad import Design, Tech

# OpenROAD's abstract of the block states no antenna areas, so check_antennas at the top sees no gate behind a
# block input. Each signal pin gets the gate area of the cells that it drives inside the block, or the diffusion
# area of the cell that drives it, as the block's database has them.
build = os.environ["CHIP_BUILD"]
abstract_file = os.environ["CHIP_CORE_LEF"]
database_file = os.environ["CHIP_CORE_ODB"]
output_file = os.path.join(build, "mlfr_core.lef")

tech = Tech()
design = Design(tech)
design.readDb(database_file)
block = design.getBlock()


def pin_areas(iterm, kind):
    model = iterm.getMTerm().getDefaultAntennaModel()
    if kind == "gate":
        return sum(area for area, _ in model.getGateArea()) if model else 0.0
    return sum(area for area, _ in iterm.getMTerm().getDiffArea())


areas = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or bterm.getSigType() != "SIGNAL":
        continue
    if bterm.getIoType() == "INPUT":
        total = sum(pin_areas(iterm, "gate") for iterm in net.getITerms() if iterm.isInputSignal())
        areas[bterm.getName()] = ("ANTENNAGATEAREA", total)
    else:
        total = sum(pin_areas(iterm, "diff") for iterm in net.getITerms() if iterm.isOutputSignal())
        areas[bterm.getName()] = ("ANTENNADIFFAREA", total)

with open(abstract_file) as stream:
    text = stream.read()

missing = []


def annotate(match):
    name = match.group(1)
    if name not in areas:
        return match.group(0)
    keyword, total = areas.pop(name)
    if total <= 0:
        missing.append(name)
        return match.group(0)
    return f"{match.group(0)}    {keyword} {total:.4f} ;\n"


text = re.sub(r"^  PIN (\S+)\n(?:    (?:DIRECTION|USE) [^\n]*\n)+", annotate, text, flags=re.M)
if areas or missing:
    sys.exit(f"core_antenna: no pin in {abstract_file} for {sorted(areas)}, no area for {sorted(missing)}")

with open(output_file, "w") as stream:
    stream.write(text)
print(f"core_antenna: {output_file} written with the antenna areas of {text.count('ANTENNA')} pins")
