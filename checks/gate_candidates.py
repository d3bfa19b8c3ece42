#!/usr/bin/env python3
"""Register groups that load only under an enable and have no clock gate, with an estimate of what a gate saves.

    python3 checks/gate_candidates.py RUN DUTY

RUN is a sign-off run's folder (power/instances.tsv gives each flop's internal power); DUTY is the output of
a bench run with checks/enable_duty.sv bound in (lines 'DUTY PATH GROUP LOADS EDGES'). Each group below is
taken from the RTL: its unit's instance path, its registers, and the enable under which they load. The
flops of a group are the netlist's instances named after its registers (PATH.REG[bit]$_DFFE_PP_ and so on).
A gate saves the group's flops' clock power (their internal power) in the edges at which the enable is off,
less the gate's own power, the mean of the existing ICG instances'. Groups of fewer than 16 flops are left
out. Prints an rst table, best first.
"""

import math
import re
import sys

# unit path, group, registers, bits in the RTL, enable (as in the RTL; the gate also opens in reset)
GROUPS = [
    ("u_intake", "skid0", ["skid0_data", "skid0_user", "skid0_last", "skid0_forget", "skid0_mask"], 189,
     "skid_pop | (skid_push & skid_count == 0)"),
    ("u_intake", "skid1", ["skid1_data", "skid1_user", "skid1_last", "skid1_forget", "skid1_mask"], 189,
     "skid_push & (skid_pop ? skid_count == 2 : skid_count != 0)"),
    ("u_intake", "ctx0", ["ctx0"], 90, "write_beat & head_first & ~fill_bank"),
    ("u_intake", "ctx1", ["ctx1"], 90, "write_beat & head_first & fill_bank"),
    ("u_intake", "drop_count", ["drop_count"], 16, "clear[0] | frame_drop & drop_count != 16'hFFFF"),
    ("u_intake", "ue_count", ["ue_count"], 16, "clear[1] | frame_good"),
    ("u_predictor", "ue", ["ue_bank", "ue_ctx", "ue_errpow", "coef_re", "coef_im"], 239, "take"),
    ("u_predictor", "tap", ["tap_h1_i", "tap_h1_q", "tap_h2_i", "tap_h2_q"], 48, "cap_valid"),
] + [
    ("u_predictor", f"fifo{k}", [f"fifo[{k}]"], 26, f"acc_valid & fifo_wr == {k}") for k in range(8)
] + [
    ("u_gram.u_rows", "acc", [f"acc{lane}_{slot}" for lane in range(4) for slot in range(4)], 464, "prod_valid"),
    ("u_gram.u_rows", "row", ["row0", "row1", "row2", "row3", "row_first", "row_last", "row_final"], 99, "row_load"),
    ("u_gram.u_rows", "part0", ["part0"], 24, "in_valid & index[1:0] == 0"),
    ("u_gram.u_rows", "part1", ["part1"], 24, "in_valid & index[1:0] == 1"),
    ("u_gram.u_rows", "part2", ["part2"], 24, "in_valid & index[1:0] == 2"),
    ("u_gram.u_scale", "scale", ["scale_recip", "scale_shift", "scale_final"], 31, "load"),
    ("u_gram.u_recip", "recip", ["recip", "recip_shift"], 30, "state == DIVIDE & steps == 1"),
    ("u_gram.u_recip", "quotient", ["quotient"], 24, "state == DIVIDE"),
    ("u_gram.u_recip", "remainder", ["remainder", "steps"], 26, "state == IDLE | state == DIVIDE"),
    ("u_gram.u_recip", "divisor", ["divisor"], 21, "state == IDLE | state == SUM | state == NORMALISE & ~divisor[20]"),
    ("u_gram.u_recip", "noise", ["noise"], 16, "state == IDLE"),
    ("u_codebook", "lane_issue", ["lane_issue_cand", "lane_issue_group", "lane_issue_matrix", "lane_issue_scale"], 58,
     "issue_now"),
    ("u_codebook", "remaining", ["remaining"], 62, "state == IDLE & gram_valid | pick"),
    ("u_selector", "res_data", ["res_data"], 64, "finish"),
    ("u_selector", "best", ["found_q", "best_cand_q", "best_value_q", "rank1_q", "rank2_q", "rank3_q", "rank4_q"], 112,
     "finish | in_valid_q"),
    ("u_result_out", "entry0", ["entry0"], 64, "push & ~write_ptr"),
    ("u_result_out", "entry1", ["entry1"], 64, "push & write_ptr"),
    ("u_result_out", "tdata", ["m_axis_tdata"], 64, "pop"),
    ("u_result_out", "result_count", ["result_count"], 16, "clear | result_sent"),
    ("u_rls_engine", "rls_out", ["rls_out_bank", "rls_out_ctx", "rls_out_w", "rls_out_errpow"], 175,
     "fsm_q == DONE & slot_free"),
    ("u_rls_engine.u_state_store", "valid_map", ["valid_map"], 256, "wr_en (each bit keeps its own addr == i)"),
    ("u_cfg_regs", "w_data", ["w_data", "w_strb"], 36, "w_fire (cfg_clk)"),
    ("u_cfg_regs", "mask", ["cfg_cand_mask", "cfg_forget_k"], 65, "write_forget | write_mask_lo | write_mask_hi (cfg_clk)"),
    ("u_cfg_regs", "rdata", ["s_axil_rdata", "s_axil_rresp"], 34, "ar_fire (cfg_clk)"),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")


def fail(message):
    print(f"gate candidates: FAIL {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: gate_candidates.py RUN DUTY")
    run, duty_path = sys.argv[1:]
    duties = {}
    with open(duty_path) as file:
        for line in file:
            if line.startswith("DUTY "):
                _, path, group, loads, edges = line.split()
                duties[(path, group)] = (int(loads), int(edges))
    flops = {}
    gates = []
    with open(f"{run}/power/instances.tsv") as file:
        header = file.readline().rstrip("\n").split("\t")
        at = {name: header.index(name) for name in ("instance", "cell", "internal_w", "total_w")}
        for line in file:
            fields = line.rstrip("\n").split("\t")
            name, cell = fields[at["instance"]], fields[at["cell"]]
            if cell.startswith("ICG"):
                gates.append(float(fields[at["total_w"]]) * 1e6)
            elif SEQUENTIAL.search(cell):
                flops[name] = float(fields[at["internal_w"]]) * 1e6  # uW
    if not gates:
        fail("no ICG instance in instances.tsv")
    gate_uw = sum(gates) / len(gates)
    rows = []
    for path, group, registers, rtl_bits, enable in GROUPS:
        patterns = [re.compile(re.escape(f"{path}.{register}") + r"(\[\d+\])*\$") for register in registers]
        members = [name for name in flops if name.startswith(path + ".") and any(p.match(name) for p in patterns)]
        if not members:
            fail(f"no flop of {path} {group} in the netlist")
        if (path, group) not in duties:
            fail(f"no duty for {path} {group} in {duty_path}")
        loads, edges = duties[(path, group)]
        duty = loads / edges
        power = sum(flops[name] for name in members)
        saving = power * (1 - duty) - gate_uw
        rows.append((saving, path, group, registers, rtl_bits, len(members), enable, power, duty))
    rows = [row for row in rows if row[5] >= 16]
    rows.sort(key=lambda row: -row[0])
    print(f"Clock gate candidates of run {run}, duties from {duty_path}")
    print(f"One gate's power: {gate_uw:.3f} uW, the mean of the {len(gates)} ICG instances "
          f"({min(gates):.3f} to {max(gates):.3f} uW).\n")
    head = ["#", "module", "registers", "bits (RTL / netlist)", "enable", "flops' clock uW", "duty %", "saving uW"]
    body = []
    for rank, (saving, path, group, registers, rtl_bits, bits, enable, power, duty) in enumerate(rows, start=1):
        body.append([str(rank), path, ", ".join(registers) if len(registers) <= 7 else f"{registers[0]} .. {registers[-1]} ({len(registers)})",
                     f"{rtl_bits} / {bits}", enable, f"{power:.1f}", f"{100 * duty:.2f}", f"{saving:.1f}"])
    widths = [max(len(head[i]), *(len(r[i]) for r in body)) for i in range(len(head))]
    rule = "  ".join("=" * w for w in widths)
    print(rule)
    print("  ".join(h.ljust(w) for h, w in zip(head, widths)).rstrip())
    print(rule)
    for r in body:
        print("  ".join(c.rjust(w) if i in (0, 5, 6, 7) else c.ljust(w) for i, (c, w) in enumerate(zip(r, widths))).rstrip())
    print(rule)
    total = sum(row[0] for row in rows if row[0] > 0)
    top = sum(row[0] for row in rows[:10])
    gaining = sum(1 for row in rows if row[0] > 0)
    print(f"\nThe {gaining} of {len(rows)} groups that gain save {total:.1f} uW ({total / 1e3:.3f} mW); the top ten {top:.1f} uW.")


if __name__ == "__main__":
    main()
