# Maps the reader mask onto release 1.1's spare cells.
# usage: openroad -python -no_init -exit eco/map_spares.py
# env: ECO_START (1.1's final database), ECO_TABLE (table written), ECO_EDITED (database written), ECO_NETS (nets to route)
import os

import odb

start = os.environ["ECO_START"]
table_path = os.environ["ECO_TABLE"]
edited_path = os.environ["ECO_EDITED"]
nets_path = os.environ["ECO_NETS"]

# taps
# Nets of 1.1 that the patch reads, with the function that each carries
# (a register's name means its value; QN pins carry the inverse).
# The decode terms are the address decoders of the 1.1 registers, found by
# function on the final netlist. Address bits are taken from their flops:
# 1.1 has nets equal to write_address[3] while a data word is at the head,
# but they are its next value, late on the reg_write path. Every tap is a
# net that 1.1 routes on M1 to M4 alone, so that routing it again leaves M5
# and above as they are.
TAPS = {
    "data_word": ["_048591_"],
    "reg_read": ["_058388_"],
    "address_7_4_zero": ["_048599_"],
    "address_1_0_zero": ["_058422_"],
    "write_address_3_n": ["_002811_"],
    "write_address_2_n": ["_002810_"],
    "head_3_n": ["_002184_"],
    "head_2_n": ["_002183_", "net5172"],
    "reg_data_0_n": ["_002181_"],
    "reg_data_1_n": ["_002182_"],
    "reg_data_2_n": ["_002183_", "net5172"],
    "rst_n": ["net3380"],
    "window_end": ["u_estimator.u_config_gate.enable"],
    "next_reader_0": ["_053060_"],
    "next_reader_0_n": ["_001142_"],
    "next_reader_1": ["_074902_"],
    "est_valid_n": ["_013973_"],
    "est_word_28_n": ["net5183"],
    "est_word_29_n": ["_014209_", "net5182"],
}

# patch
# One row a cell: name, kind, input pins and their nets, output net. A net
# named in TAPS is an existing net of 1.1, any other is new. Flops take D
# alone; their CLK stays on its leaf and SE and SI stay tied low, so they
# are on no scan chain. The mask register and the window masks keep the
# spare flops' names.
PATCH = [
    # core reset, from an inverse net of the reset tree whose buffer has
    # the drive for the three mask flops' gates
    ("reset", "inv", {"A": "rst_n"}, "eco_rst"),
    # address 0x08, for writes (write_address) and reads (head)
    ("address_zero_n", "nand2", {"A": "address_7_4_zero", "B": "address_1_0_zero"}, "eco_address_zero_n"),
    ("write_address_3", "inv", {"A": "write_address_3_n"}, "eco_write_address_3"),
    ("head_3", "inv", {"A": "head_3_n"}, "eco_head_3"),
    ("write_low_n", "nand2", {"A": "eco_write_address_3", "B": "write_address_2_n"}, "eco_write_low_n"),
    ("read_low_n", "nand2", {"A": "eco_head_3", "B": "head_2_n"}, "eco_read_low_n"),
    ("write_mask_address", "nor2", {"A": "eco_address_zero_n", "B": "eco_write_low_n"}, "eco_write_mask_address"),
    ("read_mask_address", "nor2", {"A": "eco_address_zero_n", "B": "eco_read_low_n"}, "eco_read_mask_address"),
    # Only CTRL writes are ever held, so a data word at the head with the
    # address 0x08 is a write; reg_write itself has 29 ps of slack at SS.
    ("mask_write_n", "nand2", {"A": "data_word", "B": "eco_write_mask_address"}, "eco_mask_write_n"),
    ("mask_write", "inv", {"A": "eco_mask_write_n"}, "eco_mask_write"),
    ("mask_read_n", "nand2", {"A": "reg_read", "B": "eco_read_mask_address"}, "eco_mask_read_n"),
]
for r in range(3):
    PATCH += [
        # READER_MASK bit r: ~next = write ? ~data : ~mask, next = ~rst & that
        (f"mask_{r}_hold_n", "mux", {"A1": "eco_mask_write", "A2": f"reg_data_{r}_n", "B1": "eco_mask_write_n", "B2": f"eco_mask_{r}_n"}, f"eco_mask_{r}_hold_n"),
        (f"mask_{r}_next", "nor2", {"A": "eco_rst", "B": f"eco_mask_{r}_hold_n"}, f"eco_mask_{r}_next"),
        (f"mask_{r}", "flop", {"D": f"eco_mask_{r}_next"}, f"eco_mask_{r}_n"),
        # read response bit r: the 1.1 next value OR (read of 0x08 AND mask)
        (f"read_{r}", "nor2", {"A": "eco_mask_read_n", "B": f"eco_mask_{r}_n"}, f"eco_read_{r}"),
        (f"response_{r}_n", "nor2", {"A": f"response_{r}", "B": f"eco_read_{r}"}, f"eco_response_{r}_n"),
        (f"response_{r}_next", "inv", {"A": f"eco_response_{r}_n"}, f"eco_response_{r}_next"),
    ]
# window_end drives the LAMBDA and TEMPLATE clock gate's enable with a
# NOR2, so the capture logic takes it through a buffer.
PATCH += [
    ("window_end_buffer", "buf", {"A": "window_end"}, "eco_window_end"),
    ("window_end_n", "inv", {"A": "eco_window_end"}, "eco_window_end_n"),
]
# The readers are decoded from both nets of next_reader[0] and the true
# net of next_reader[1], since 1.1 routes that bit's inverse on M5.
reader_terms = {0: ("next_reader_0", "next_reader_1"), 1: ("next_reader_0_n", "next_reader_1")}
for r in range(3):
    if r in reader_terms:
        load = [
            (f"reader_{r}", "nor2", {"A": reader_terms[r][0], "B": reader_terms[r][1]}, f"eco_reader_{r}"),
            (f"window_{r}_load_n", "nand2", {"A": "eco_window_end", "B": f"eco_reader_{r}"}, f"eco_window_{r}_load_n"),
            (f"window_{r}_load", "inv", {"A": f"eco_window_{r}_load_n"}, f"eco_window_{r}_load"),
        ]
    else:
        load = [
            (f"reader_{r}_n", "nand2", {"A": "next_reader_0_n", "B": "next_reader_1"}, f"eco_reader_{r}_n"),
            (f"window_{r}_load", "nor2", {"A": "eco_window_end_n", "B": f"eco_reader_{r}_n"}, f"eco_window_{r}_load"),
            (f"window_{r}_load_n", "inv", {"A": f"eco_window_{r}_load"}, f"eco_window_{r}_load_n"),
        ]
    PATCH += load + [
        # window mask r, loaded at a window end of reader r
        (f"window_{r}_hold_n", "mux", {"A1": f"eco_window_{r}_load", "A2": f"eco_mask_{r}_n", "B1": f"eco_window_{r}_load_n", "B2": f"eco_window_{r}_n"}, f"eco_window_{r}_hold_n"),
        (f"window_{r}_next", "inv", {"A": f"eco_window_{r}_hold_n"}, f"eco_window_{r}_next"),
        (f"window_{r}", "flop", {"D": f"eco_window_{r}_next"}, f"eco_window_{r}_n"),
    ]
PATCH += [
    # The window mask of the estimate's reader, registered a cycle ahead of
    # est_valid as the RTL does, and the estimate offered to the FIFO:
    # ~offered = ~est_valid | masked, an AO22 with paired inputs.
    ("reader_bit_0", "inv", {"A": "est_word_28_n"}, "eco_reader_bit_0"),
    ("reader_bit_1", "inv", {"A": "est_word_29_n"}, "eco_reader_bit_1"),
    # window mask 0 is taken 90 um from the select, through a buffer
    ("window_0_buffer", "buf", {"A": "eco_window_0_n"}, "eco_window_0_far_n"),
    ("masked_low_n", "mux", {"A1": "eco_reader_bit_0", "A2": "eco_window_1_n", "B1": "est_word_28_n", "B2": "eco_window_0_far_n"}, "eco_masked_low_n"),
    ("masked_n", "mux", {"A1": "eco_reader_bit_1", "A2": "eco_window_2_n", "B1": "est_word_29_n", "B2": "eco_masked_low_n"}, "eco_masked_n"),
    ("unmasked", "flop", {"D": "eco_masked_n"}, "eco_est_masked"),
    ("offered_n", "mux", {"A1": "est_valid_n", "A2": "est_valid_n", "B1": "eco_est_masked", "B2": "eco_est_masked"}, "eco_offered_n"),
]

# Existing pins moved to new nets. The buffer that drives the servo
# stream's loads of est_valid takes ~offered in place of est_valid's QN, so
# that its long net to those loads keeps its wires, and each response flop's
# D takes the new next value. The flop's old D net then feeds response_N_n.
MOVES = [("est_valid_n", "place5204/A", "eco_offered_n")]
for r in range(3):
    MOVES.append((f"response_{r}", f"rsp_word[{r}]/D", f"eco_response_{r}_next"))

MASTERS = {"nand2": "NAND2x1", "nor2": "NOR2x1", "inv": "INVx2", "buf": "BUFx2", "mux": "AO22x1", "flop": "SDFHx1"}

db = odb.dbDatabase.create()
odb.read_db(db, start)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def find_inst(name):
    # odb keeps the netlist's escaped brackets
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def net_points(net):
    return [center(iterm.getInst()) for iterm in net.getITerms()]


# A tap is measured from its net's driver, where the new branch's delay
# starts, and not from the nearest load, which may be a scan input far away.
def driver_point(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return [center(iterm.getInst())]
    return net_points(net)


# Spares left out: the two groups of region x4y2 lie under the correlator's
# pair clock and its neighbours' M2 wires, where the route held as special
# wiring gave shorts at their output pins, which no 1.1 wire ever reached.
EXCLUDED = ("spare_x4y2_",)

# spares by kind, with their group's low net
spares = {kind: [] for kind in MASTERS}
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_") or name.startswith(EXCLUDED):
        continue
    master = inst.getMaster().getName()
    for kind, prefix in MASTERS.items():
        if master.startswith(prefix) and "_lane" not in name and "rd" not in name.split("_")[2]:
            spares[kind].append(inst)

# taps resolved to nets
tap_nets = {}
for tap, names in TAPS.items():
    found = [block.findNet(n) for n in names]
    if None in found:
        raise SystemExit(f"map_spares: tap {tap}: net {names[found.index(None)]} is missing")
    tap_nets[tap] = found
moved_pins = {}
for tap, pin, new in MOVES:
    if pin == "*":
        moved_pins[new] = [it for it in tap_nets[tap][0].getITerms() if it.isInputSignal()]
    else:
        inst_name, pin_name = pin.split("/")
        iterm = find_inst(inst_name).findITerm(pin_name)
        if tap not in tap_nets:
            TAPS[tap] = [iterm.getNet().getName()]
            tap_nets[tap] = [iterm.getNet()]
        elif iterm.getNet().getName() != tap_nets[tap][0].getName():
            raise SystemExit(f"map_spares: {pin} is not on {tap}")
        moved_pins.setdefault(new, []).append(iterm)
for r in range(3):
    TAPS.setdefault(f"response_{r}", [find_inst(f"rsp_word[{r}]").findITerm("D").getNet().getName()])

# spares
# Each cell's spare was first chosen by a search over the spares of its
# kind that weighted each net's length by the 1.1 slack of its paths, and
# the table was then corrected where routed and extracted trials missed
# setup or the slew limit: the window end, the reset and window mask 0 go
# through buffers, and no cell is in region x4y2. The flops are on core_clk
# leaves as placed, with no clock gate added.
PLACEMENT = {
    "reset": "spare_x3y3_inv_1",
    "address_zero_n": "spare_x4y3_nand2_0", "write_address_3": "spare_x3y3_inv_3", "head_3": "spare_x3y3_inv_0",
    "write_low_n": "spare_x3y3_nand2_3", "read_low_n": "spare_x3y3_nand2_0",
    "write_mask_address": "spare_x3y3_nor2_2", "read_mask_address": "spare_x3y3_nor2_0",
    "mask_write_n": "spare_x3y3_nand2_2", "mask_write": "spare_x3y3_inv_2", "mask_read_n": "spare_x3y3_nand2_1",
    "mask_0_hold_n": "spare_x3y3_mux_0", "mask_0_next": "spare_x3y3_nor2_1", "mask_0": "spare_x3y3_core_flop_0",
    "read_0": "spare_x3y2_nor2_0", "response_0_n": "spare_x3y2_nor2_1", "response_0_next": "spare_x3y2_inv_1",
    "mask_1_hold_n": "spare_x4y3_mux_1", "mask_1_next": "spare_x5y3_nor2_0", "mask_1": "spare_x5y3_core_flop_0",
    "read_1": "spare_x4y3_nor2_2", "response_1_n": "spare_x4y3_nor2_3", "response_1_next": "spare_x4y3_inv_1",
    "mask_2_hold_n": "spare_x3y3_mux_1", "mask_2_next": "spare_x3y3_nor2_3", "mask_2": "spare_x3y3_core_flop_1",
    "read_2": "spare_x4y3_nor2_0", "response_2_n": "spare_x4y3_nor2_1", "response_2_next": "spare_x4y3_inv_0",
    "window_end_buffer": "spare_x3y2_buf_2", "window_end_n": "spare_x5y3_inv_1",
    "reader_0": "spare_x3y2_nor2_3", "window_0_load_n": "spare_x3y2_nand2_2", "window_0_load": "spare_x3y2_inv_2",
    "window_0_hold_n": "spare_x3y2_mux_1", "window_0_next": "spare_x3y2_inv_3", "window_0": "spare_x3y2_core_flop_1",
    "reader_1": "spare_x5y2_nor2_0", "window_1_load_n": "spare_x5y2_nand2_1", "window_1_load": "spare_x5y3_inv_0",
    "window_1_hold_n": "spare_x5y3_mux_0", "window_1_next": "spare_x6y3_inv_1", "window_1": "spare_x6y3_core_flop_0",
    "reader_2_n": "spare_x5y2_nand2_0", "window_2_load": "spare_x5y3_nor2_1", "window_2_load_n": "spare_x5y3_inv_3",
    "window_2_hold_n": "spare_x5y3_mux_1", "window_2_next": "spare_x5y3_inv_2", "window_2": "spare_x5y3_core_flop_1",
    "window_0_buffer": "spare_x3y2_buf_3", "reader_bit_0": "spare_x6y3_inv_0", "reader_bit_1": "spare_x6y3_inv_3",
    "masked_low_n": "spare_x6y3_mux_0", "masked_n": "spare_x6y3_mux_1", "unmasked": "spare_x4y3_core_flop_0",
    "offered_n": "spare_x4y3_mux_0",
}
kinds = {name: kind for name, kind, inputs, output in PATCH}
if set(PLACEMENT) != set(kinds):
    raise SystemExit(f"map_spares: cells without a spare or spares without a cell: {sorted(set(PLACEMENT) ^ set(kinds))}")
assignment = {}
for cell, spare in PLACEMENT.items():
    inst = block.findInst(spare)
    if inst is None or inst.getName() not in {s.getName() for s in spares[kinds[cell]]}:
        raise SystemExit(f"map_spares: {spare} is not a usable spare of kind {kinds[cell]} for {cell}")
    assignment[cell] = inst
if len({s.getName() for s in assignment.values()}) != len(assignment):
    raise SystemExit("map_spares: a spare is given to two cells")

# edit
FUNCTIONS = {"nand2": "Y = !(A & B)", "nor2": "Y = !(A | B)", "inv": "Y = !A", "buf": "Y = A", "mux": "Y = A1 & A2 | B1 & B2",
             "flop": "QN = !D at core_clk"}
OUTPUT_PIN = {"nand2": "Y", "nor2": "Y", "inv": "Y", "buf": "Y", "mux": "Y", "flop": "QN"}
# Where 1.1 has several nets of a tap's function, the one whose driver is
# nearest its new loads is taken.
nets = {}
for name, kind, inputs, output in PATCH:
    for pin, net in list(inputs.items()) + [("Y", output)]:
        nets.setdefault(net, []).append(name)
place = {cell: center(inst) for cell, inst in assignment.items()}
chosen = {}
for tap in TAPS:
    if tap not in nets:
        continue
    cells = [place[c] for c in nets[tap]]
    chosen[tap] = min(tap_nets[tap], key=lambda n: min(abs(p[0] - q[0]) + abs(p[1] - q[1]) for p in driver_point(n) for q in cells))
created = {}


def net_of(name):
    if name in chosen:
        return chosen[name]
    if name not in created:
        if block.findNet(name) is not None:
            raise SystemExit(f"map_spares: new net {name} exists in the database")
        created[name] = odb.dbNet_create(block, name)
    return created[name]


# The spare gates and tie nets are dont_touch, so that no repair of 1.1
# took them: the used ones are released here, and the tie nets kept again.
touched = set()
rows = []
kept = []
for name, kind, inputs, output in PATCH:
    inst = assignment[name]
    inst.setDoNotTouch(False)
    for iterm in inst.getITerms():
        if iterm.getNet() is not None and iterm.getNet().isDoNotTouch():
            kept.append(iterm.getNet())
            iterm.getNet().setDoNotTouch(False)
    for pin, net_name in inputs.items():
        iterm = inst.findITerm(pin)
        low = iterm.getNet()
        if low is None or not low.getName().startswith("spare_"):
            raise SystemExit(f"map_spares: {inst.getName()}/{pin} is not on a spare tie net")
        touched.add(low.getName())
        iterm.disconnect()
        net = net_of(net_name)
        iterm.connect(net)
        touched.add(net.getName())
    out = inst.findITerm(OUTPUT_PIN[kind])
    if out.getNet() is not None:
        raise SystemExit(f"map_spares: {inst.getName()} output is already connected")
    net = net_of(output)
    out.connect(net)
    touched.add(net.getName())
    x, y = center(inst)
    pins = " ".join(f"{pin}={net_of(n).getName()}" for pin, n in inputs.items())
    rows.append(f"{name} {inst.getName()} {inst.getMaster().getName()} {x:.3f} {y:.3f} {OUTPUT_PIN[kind]}={net_of(output).getName()} {pins} : {FUNCTIONS[kind]}")
for new in moved_pins:
    for iterm in moved_pins[new]:
        old = iterm.getNet()
        touched.add(old.getName())
        iterm.disconnect()
        iterm.connect(net_of(new))
        rows.append(f"moved {iterm.getInst().getName()}/{iterm.getMTerm().getName()} from {old.getName()} to {new}")

for net in kept:
    net.setDoNotTouch(True)

with open(table_path, "w") as out:
    out.write("# cell spare master x_um y_um output inputs : function\n")
    out.write("\n".join(rows) + "\n")
    for name in sorted(touched):
        out.write(f"net {name}\n")
with open(nets_path, "w") as out:
    out.write("\n".join(sorted(touched)) + "\n")
odb.write_db(db, edited_path)
print(f"map_spares: {len(PATCH)} cells, {len(created)} new nets, {len(touched)} nets to route")
