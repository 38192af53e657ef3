import pathlib
import shutil
import sys

RTL = pathlib.Path(__file__).resolve().parent.parent / "rtl"

# Each entry: the module's file, the edits that put the change behind a
# parameter, and the instance that turns it on.
MUTANTS = {
    # Lane control mutant 110: hold is never set.
    "lane110": {
        "file": "lane_sequencer.sv",
        "module": "lane_sequencer",
        "parameter": "HOLD_STUCK",
        "edits": [("        hold <= 1'b1;", "        hold <= HOLD_STUCK ? 1'b0 : 1'b1;")],
        "instance": ("lane.sv", "lane_sequencer #(.W(W)) u_sequencer (",
                     "lane_sequencer #(.W(W), .HOLD_STUCK(1'b1)) u_sequencer ("),
    },
    # Lane control mutant 108: s3_write keeps no reset in pair bank 5.
    "lane108": {
        "file": "hist_bank.sv",
        "module": "hist_bank",
        "parameter": "WRITE_RESET_LOST",
        "edits": [("      s3_write  <= 1'b0;\n",
                   "      s3_write  <= WRITE_RESET_LOST ? (s2_update | s2_read | s2_clear) : 1'b0;\n")],
        "instance": ("lane.sv", "hist_bank #(.ADDR_BITS(7)) u_pipe (",
                     "hist_bank #(.ADDR_BITS(7), .WRITE_RESET_LOST(k == 5)) u_pipe ("),
    },
    # Top mutant 16: req stuck at 1 in the acked term of u_ahb.u_thresh.
    "top16": {
        "file": "cdc_req.sv",
        "module": "cdc_req",
        "parameter": "REQ_STUCK",
        "edits": [("  assign acked = req && ack_seen;", "  assign acked = (REQ_STUCK || req) && ack_seen;")],
        "instance": ("ahb_regs.sv", "  cdc_req u_thresh (", "  cdc_req #(.REQ_STUCK(1'b1)) u_thresh ("),
        "parent": "ahb_regs",
    },
    # Top mutant 101: the reset of u_feed2.ram_ce is lost.
    "top101": {
        "file": "feed.sv",
        "module": "feed",
        "parameter": "CE_RESET_LOST",
        "edits": [("      ram_ce <= 1'b0;\n",
                   "      ram_ce <= CE_RESET_LOST ? (write_low || write_high || read_go) : 1'b0;\n")],
        "instance": ("prescreen.sv", "feed #(.EXTRA_STAGES(0)) u_feed2 (",
                     "feed #(.EXTRA_STAGES(0), .CE_RESET_LOST(1'b1)) u_feed2 ("),
    },
    # Top mutant 104: the credit test of u_feed0 stuck true.
    "top104": {
        "file": "feed.sv",
        "module": "feed",
        "parameter": "CREDIT_STUCK",
        "edits": [("(credit >= 5'd4)", "(CREDIT_STUCK || (credit >= 5'd4))")],
        "instance": ("prescreen.sv", "feed #(.EXTRA_STAGES(0)) u_feed0 (",
                     "feed #(.EXTRA_STAGES(0), .CREDIT_STUCK(1'b1)) u_feed0 ("),
    },
    # Bad input for the bank proof: s3_write stuck at 1, which sign-off's
    # bench catches.
    "bank_stuck": {
        "file": "hist_bank.sv",
        "module": "hist_bank",
        "parameter": "WRITE_STUCK",
        "edits": [("      s3_write  <= s2_update | s2_read | s2_clear;\n",
                   "      s3_write  <= WRITE_STUCK ? 1'b1 : (s2_update | s2_read | s2_clear);\n")],
        "instance": None,
    },
    # Bad input for the feed proof: the reset of ram_we is lost as well, so
    # the extra access in reset can be a write.
    "feed_we": {
        "file": "feed.sv",
        "module": "feed",
        "parameter": "WE_RESET_LOST",
        "edits": [("      ram_ce <= 1'b0;\n      ram_we <= 1'b0;\n",
                   "      ram_ce <= WE_RESET_LOST ? (write_low || write_high || read_go) : 1'b0;\n"
                   "      ram_we <= WE_RESET_LOST ? (write_low || write_high) : 1'b0;\n")],
        "instance": None,
    },
}


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"mutant_rtl: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new)


def add_parameter(text, mutant):
    header = f"module {mutant['module']} #(\n"
    if header in text:
        return replace_once(text, header, f"{header}  parameter bit {mutant['parameter']} = 1'b0,\n", mutant["file"])
    header = f"module {mutant['module']} (\n"
    return replace_once(text, header,
                        f"module {mutant['module']} #(\n  parameter bit {mutant['parameter']} = 1'b0\n) (\n",
                        mutant["file"])


def mutated_module(mutant):
    text = (RTL / mutant["file"]).read_text()
    for old, new in mutant["edits"]:
        text = replace_once(text, old, new, mutant["file"])
    return add_parameter(text, mutant)


def write_copy(name, out):
    mutant = MUTANTS[name]
    if mutant["instance"] is None:
        sys.exit(f"mutant_rtl: {name} has no instance to place it in")
    if out.exists():
        shutil.rmtree(out)
    shutil.copytree(RTL, out)
    (out / mutant["file"]).write_text(mutated_module(mutant))
    file, old, new = mutant["instance"]
    (out / file).write_text(replace_once((out / file).read_text(), old, new, file))


# Where the mutant sits in only one of several instances within its parent,
# the parent is written too, renamed, with that instance switched over.
def write_module(name, out):
    mutant = MUTANTS[name]
    text = mutated_module(mutant)
    text = replace_once(text, f"module {mutant['module']} #(", f"module {mutant['module']}_mutant #(", mutant["file"])
    text = replace_once(text, f"parameter bit {mutant['parameter']} = 1'b0",
                        f"parameter bit {mutant['parameter']} = 1'b1", mutant["file"])
    if "parent" in mutant:
        file, old, new = mutant["instance"]
        parent = (RTL / file).read_text()
        parent = replace_once(parent, old, old.replace(mutant["module"], mutant["module"] + "_mutant"), file)
        parent = replace_once(parent, f"module {mutant['parent']} (", f"module {mutant['parent']}_mutant (", file)
        text += parent
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)


if __name__ == "__main__":
    if len(sys.argv) != 4 or sys.argv[1] not in ("copy", "module") or sys.argv[2] not in MUTANTS:
        sys.exit(f"usage: mutant_rtl.py copy|module {'|'.join(MUTANTS)} PATH")
    action, name, path = sys.argv[1], sys.argv[2], pathlib.Path(sys.argv[3])
    if action == "copy":
        write_copy(name, path)
    else:
        write_module(name, path)
