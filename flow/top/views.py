# Load the top netlist with its views

import os

from openroad import Design, Tech


def load_netlist(netlist):
    tech = Tech()
    tech.readLef(os.environ["TOP_TECH_LEF"])
    for lef in os.environ["TOP_CELL_LEFS"].split():
        tech.readLef(lef)
    tech.readLef(os.environ["TOP_TILE_LEF"])
    design = Design(tech)
    design.readVerilog(netlist)
    design.link("mce_top")
    return tech, design


def load_database(database):
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    return tech, design
