#!/usr/bin/env python3
import sys

# release 3.1's memory clock gates, by the name the monitor prints
GATES = {
    "u_bcast.u_vec_ram.u_gate": ("vectors enable", "ck_core"),
    "u_seq0.u_uop_ram.u_gate": ("micro-op 0 enable", "ck_core"),
    "u_seq1.u_uop_ram.u_gate": ("micro-op 1 enable", "ck_core"),
    "u_collector.g_bank[0].u_psum.u_read_gate": ("partial-sum bank 0 read", "ck_core"),
    "u_collector.g_bank[0].u_psum.u_write_gate": ("partial-sum bank 0 write", "ck_core"),
    "u_collector.g_bank[1].u_psum.u_read_gate": ("partial-sum bank 1 read", "ck_core"),
    "u_collector.g_bank[1].u_psum.u_write_gate": ("partial-sum bank 1 write", "ck_core"),
    "u_ingress.u_fifo.u_write_gate": ("ingress write", "ck_host"),
    "u_ingress.u_fifo.u_read_gate": ("ingress read", "ck_core"),
}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: enable_duty.py COUNTS FROM_NS TO_NS")
    counts, start, end = sys.argv[1:]
    rows = []
    with open(counts) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"enable_duty: {counts} line {number} has {len(fields)} fields")
            path = fields[0].split(".", 2)[-1].rsplit(".", 1)[0]
            period = float(fields[1])
            run_edges, run_enabled, window_edges, window_open, window_gated = (int(value) for value in fields[2:])
            if run_edges == 0 or window_edges == 0:
                sys.exit(f"enable_duty: {path} saw no clock edge")
            rows.append((path, fields[0].rsplit(".", 1)[-1], period, run_edges, run_enabled, window_edges, window_open,
                         window_gated))
    found = {row[0] for row in rows if row[1] == "u_enable_duty"}
    missing = [path for path in GATES if path not in found]
    if missing:
        sys.exit(f"enable_duty: no monitor on {', '.join(missing)}; is this release 3.1's RTL?")
    print(f"# workload run from the RTL; duty over {start} to {end} ns, as the fraction of rising edges")
    print("gate\tname\tclock_period_ns\tedges_after_reset\tenabled\tduty_after_reset\t"
          "window_edges\twindow_open\twindow_duty\tgated_edges")
    order = list(GATES)
    rows.sort(key=lambda row: (order.index(row[0]) if row[0] in GATES else len(order), row[0], row[1]))
    for path, monitor, period, run_edges, run_enabled, window_edges, window_open, window_gated in rows:
        name = GATES[path][0] if path in GATES else (path if monitor == "u_enable_duty" else f"{path} {monitor[:-5]}")
        print(f"{path if monitor == 'u_enable_duty' else path + '.' + monitor}\t{name}\t{period:.3f}\t{run_edges}\t"
              f"{run_enabled}\t{run_enabled / run_edges:.5f}\t{window_edges}\t{window_open}\t"
              f"{window_open / window_edges:.5f}\t{window_gated}")


if __name__ == "__main__":
    main()
