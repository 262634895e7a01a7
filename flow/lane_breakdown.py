#!/usr/bin/env python3
"""Flip-flops, LUTs and block RAM of the lane unit by group, from a netlist of synth_ecp5.

Flip-flops are grouped by the name of the register they hold. A LUT, carry or
distributed-RAM cell counts towards the group of the nearest flip-flop, block RAM or
multiplier that its output reaches through other logic.
"""

import argparse
import collections
import json
import re
import sys

GROUPS = [
    ("ingress report", r"report_|u_report_count|count_s25|count_base|count_new|flag_e0|impaired_e0"),
    ("snapshot between the passes", r"u_snap|snap_|slot_|g_low"),
    ("measured list", r"queue|above|below|head|tail|full|popped|produce_|center_|lower|upper|"
                      r"restart|measured_pipe|self_measured|pop|load|near_|slot_|list_"),
    ("first trimmed-mean pass", r"all4|clear4|all12|clear12|s1_|c1_|exists_p4|use_clear_p4|rcp1|"
                                r"product1|m1_p7|threshold|run_|range_|sequence_|self_entry|hi$|lo$|hi_|lo_"),
    ("second trimmed-mean pass", r"kept|g_kept|g_pair|sum2|count2|sum8|count8|s2_|c2_|rcp2|empty2|product2|"
                                 r"r_t0|has_r_t0|u_m1|m1_p|u_exists|exists_p|u_clear_p8|use_clear_p8|keep"),
    ("interpolation window", r"window_|select_|g_left|g_right|has_left|has_right|gint_re|gint_im|"
                             r"has_int_s14"),
    ("observation, residuals, store candidate", r"zt_|zu_|z_re|z_im|gt_|negate|gu_|e_own|e_int|sq_|"
                                                r"dz_|step_|smooth_|power_|gcand_s19"),
    ("measurement", r"u_log_table|u_log_own|u_log_int|log_own|log_int|log_address|log_data|m_s24|has_m_s24|"
                    r"use_int_s24|clear_s24|galt_s24"),
    ("delays of bin, store and control fields", r"control|late|u_late|live_pipe|first_pipe|y_s2|y_re_s|y_im_s|"
                                                r"u_y12|u_gint23|u_gcand23|gint_s23|gcand_s23|has_int_s23|"
                                                r"u_y_e0|u_galt_e0|u_gold_e0|u_track|u_delay|map_s2|"
                                                r"state_s2|live_s|first_s|last_s|valid_s|pre_s|pim_s|u_pn|"
                                                r"u_llr|u_flags|u_sigma|u_tv|u_f_t4|u_use_e0|u_t_t4|"
                                                r"index_|galt_e0|gold_e0"),
    ("tracker", r"prior_|diff_|slow_|fast_|r_on|r_off|r_t[1-4]|update_|t_slow|t_fast|m_t[0-9]|"
                r"has_m_t0|t_t[0-9]|tv_t|f_t[0-9]|use_int_t0|t_new|tv_new|f_new|release|use_int_e0"),
    ("hot spread", r"hot_|nearby"),
    ("equalizer", r"g_re_e|g_im_e|y_re_e|y_im_e|t_e[0-9]|tv_e|f_e[0-9]|gv_e|bias|floor|noise|gsq|yg_|"
                  r"gpow|p_re|p_im|p_mag|u_log_gain|sigma|pn_|q_e|l_g|wlog|llr|base_|lambda|exp_|eta|"
                  r"right_|left_|round_|x_re|x_im|shown|word"),
    ("state RAM and clear sweep", r"state_|clear_address|clearing"),
    ("registers and table ports", r"params|index$|gain_log_address|wlog_address|exp_address"),
]

# the lane groups of the ingress detector and noise tracker
TRACKER = ["measurement", "measured list", "snapshot between the passes", "first trimmed-mean pass", "second trimmed-mean pass",
           "hot spread", "tracker", "state RAM and clear sweep", "ingress report"]

PATTERNS = [(name, re.compile(r"^(?:" + pattern + r")")) for name, pattern in GROUPS]
# the coder, report RAM, covered counts and report toggles sit beside the lanes in lane_top
REPORT = re.compile(r"u_report|report_|covered")
LANE = re.compile(r"g_lane\[(\d)\]\.u_lane\.(.*)$")

SINKS = {"TRELLIS_FF", "DP16KD", "MULT18X18D"}
LOGIC = {"LUT4", "CCU2C", "TRELLIS_DPR16X4", "PFUMX", "L6MUX21"}
OUTPUTS = {"LUT4": ["Z"], "CCU2C": ["S0", "S1", "COUT"], "TRELLIS_DPR16X4": ["DO0", "DO1", "DO2", "DO3"],
           "PFUMX": ["Z"], "L6MUX21": ["Z"]}


def group_of(name):
    match = LANE.search(name)
    if not match:
        for unit in ("u_reorder", "u_fifo", "g_tables"):
            if unit in name:
                return unit.lstrip("ug_")
        if REPORT.search(name):
            return "ingress report"
        return "lane top"
    local = match.group(2).lstrip("\\")
    for group, pattern in PATTERNS:
        if pattern.search(local):
            return group
    return "other"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="lane_top")
    parser.add_argument("--unmatched", action="store_true", help="list the register names left in other")
    parser.add_argument("--whole", action="store_true", help="one line for the whole module, without groups")
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"lane_breakdown: {error}")
    if arguments.top not in design.get("modules", {}):
        sys.exit(f"lane_breakdown: module {arguments.top} not in {arguments.netlist}")
    module = design["modules"][arguments.top]

    public = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name"):
            continue
        for bit in net["bits"]:
            if isinstance(bit, int):
                public.setdefault(bit, name)

    readers = collections.defaultdict(list)
    for cell_name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "input":
                for bit in bits:
                    if isinstance(bit, int):
                        readers[bit].append(cell_name)

    cells = collections.Counter(cell["type"] for cell in module["cells"].values())
    if arguments.whole:
        positions = cells["LUT4"] + 2 * cells["CCU2C"] + 2 * cells["TRELLIS_DPR16X4"] + cells["PFUMX"]
        print("| Module | TRELLIS_FF | LUT positions | DP16KD |")
        print("|---|---|---|---|")
        print(f"| {arguments.top} | {cells['TRELLIS_FF']:,} | {positions:,} | {cells['DP16KD']:,} |")
        return

    sink_group = {}
    flops = collections.Counter()
    blocks = collections.Counter()
    unmatched = collections.Counter()
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if kind not in SINKS:
            if kind not in LOGIC and not kind.startswith("$scopeinfo"):
                pass
            continue
        name = cell_name
        if kind == "TRELLIS_FF":
            q = cell["connections"]["Q"][0]
            name = public.get(q, cell_name)
        group = group_of(name)
        sink_group[cell_name] = group
        if kind == "DP16KD":
            blocks[group] += 1
        if kind == "TRELLIS_FF":
            flops[group] += 1
            if group == "other" and arguments.unmatched:
                unmatched[re.sub(r"\[\d+\]$", "", name)] += 1

    # nearest sink of each logic cell, breadth first along its outputs
    logic = {name: cell for name, cell in module["cells"].items() if cell["type"] in LOGIC}
    luts = collections.defaultdict(collections.Counter)
    for cell_name, cell in logic.items():
        seen = {cell_name}
        frontier = [cell_name]
        group = None
        while frontier and group is None:
            following = []
            for current in frontier:
                kind = module["cells"][current]["type"]
                for port in OUTPUTS.get(kind, []):
                    for bit in module["cells"][current]["connections"].get(port, []):
                        for reader in readers.get(bit, []):
                            if reader in sink_group:
                                group = sink_group[reader]
                                break
                            if reader in logic and reader not in seen:
                                seen.add(reader)
                                following.append(reader)
                        if group:
                            break
                    if group:
                        break
                if group:
                    break
            frontier = following
        if group is None:
            group = group_of(public.get(cell["connections"].get(OUTPUTS[cell["type"]][0], [None])[0], cell_name))
        luts[group][cell["type"]] += 1

    order = [name for name, _ in GROUPS[1:]] + ["ingress report", "other", "lane top", "reorder", "fifo", "tables"]
    total = collections.Counter()
    tracker = collections.Counter()
    print("| Group | TRELLIS_FF | LUT4 | CCU2C | DPR16X4 | LUT positions | DP16KD |")
    print("|---|---|---|---|---|---|---|")
    for group in order:
        counts = luts.get(group, collections.Counter())
        positions = counts["LUT4"] + 2 * counts["CCU2C"] + 2 * counts["TRELLIS_DPR16X4"] + counts["PFUMX"]
        if not flops[group] and not positions and not blocks[group]:
            continue
        print(f"| {group} | {flops[group]:,} | {counts['LUT4']:,} | {counts['CCU2C']:,} | "
              f"{counts['TRELLIS_DPR16X4']:,} | {positions:,} | {blocks[group]:,} |")
        for key, value in (("ff", flops[group]), ("lut", counts["LUT4"]), ("ccu", counts["CCU2C"]),
                           ("dpr", counts["TRELLIS_DPR16X4"]), ("pos", positions), ("ebr", blocks[group])):
            total[key] += value
            if group in TRACKER:
                tracker[key] += value
    print(f"| total | {total['ff']:,} | {total['lut']:,} | {total['ccu']:,} | {total['dpr']:,} | {total['pos']:,} "
          f"| {total['ebr']:,} |")
    print(f"| ingress detector and noise tracker | {tracker['ff']:,} | {tracker['lut']:,} | {tracker['ccu']:,} "
          f"| {tracker['dpr']:,} | {tracker['pos']:,} | {tracker['ebr']:,} |")

    if total["ebr"] != cells["DP16KD"]:
        sys.exit(f"lane_breakdown: {total['ebr']} block RAMs grouped of {cells['DP16KD']}")
    if total["ff"] != cells["TRELLIS_FF"]:
        sys.exit(f"lane_breakdown: {total['ff']} flip-flops grouped of {cells['TRELLIS_FF']}")
    if arguments.unmatched:
        for name, count in unmatched.most_common():
            print(f"other: {name} {count}", file=sys.stderr)


if __name__ == "__main__":
    main()
