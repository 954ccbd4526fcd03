# Timing model against the routed netlist, arc by arc

import csv
import sys

LIMIT = 2.0
FIELDS = ["port", "direction", "clock", "arc", "value_ps", "path"]
ARCS = ["setup", "hold", "clock_to_output_max", "clock_to_output_min"]
ACCEPTED_UNTIMED = {"no load"}

if len(sys.argv) != 6:
    sys.exit("usage: check_model.py MODEL.tsv NETLIST.tsv TABLE.tsv LEVEL CORNER")
model_path, netlist_path, table_path, level, corner = sys.argv[1:]
name = "{} {}".format(level, corner)
failures = []


def fail(message):
    failures.append(message)
    print("check_model: FAIL {}: {}".format(name, message), flush=True)


def group(port):
    if port == "scan_en":
        return port
    if port.endswith("_rst_n"):
        return "resets"
    if port.startswith("pred_l0_"):
        return "pred_l0_*"
    return port.split("_")[0] + "_*"


# Read the arcs of one view, refusing any line that does not parse
def read_view(path, view):
    arcs = {}
    untimed = {}
    ports = set()
    try:
        with open(path) as source:
            lines = source.read().splitlines()
    except OSError as error:
        fail("{} view unreadable: {}".format(view, error))
        return arcs, untimed, ports
    if not lines or lines[0].split("\t") != FIELDS:
        fail("{} view {} has no header line".format(view, path))
        return arcs, untimed, ports
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            fail("{} view line {} unparsed: {}".format(view, number, line))
            continue
        row = dict(zip(FIELDS, fields))
        ports.add(row["port"])
        if row["arc"] == "none":
            untimed[row["port"]] = row["path"]
            continue
        try:
            value = float(row["value_ps"])
        except ValueError:
            fail("{} view line {} unparsed: {}".format(view, number, line))
            continue
        if row["arc"] not in ARCS:
            fail("{} view line {} names no known arc: {}".format(view, number, line))
            continue
        key = (row["port"], row["clock"], row["arc"])
        if key in arcs:
            fail("{} view line {} repeats {}".format(view, number, " ".join(key)))
        arcs[key] = (value, row["path"], row["direction"])
    if not arcs:
        fail("{} view {} holds no arc".format(view, path))
    return arcs, untimed, ports


print("check_model: {} model {} against netlist {}".format(name, model_path, netlist_path), flush=True)
model, model_untimed, model_ports = read_view(model_path, "model")
netlist, netlist_untimed, netlist_ports = read_view(netlist_path, "netlist")
for port in sorted(model_ports ^ netlist_ports):
    fail("port {} is in one view only".format(port))

# Compare each arc
# Optimism is how much more the model lets a chip pass: a smaller setup or
# hold requirement, a shorter latest or a longer earliest clock-to-output.
rows = []
for key in sorted(set(model) | set(netlist)):
    port, clock, arc = key
    if key not in model or key not in netlist:
        view = "model" if key not in model else "netlist"
        value, path, direction = netlist.get(key) or model.get(key)
        fail("{} {} ({}) missing in the {} view".format(port, arc, clock, view))
        rows.append([port, group(port), clock, arc, "-" if view == "model" else "{:.2f}".format(value),
                     "-" if view == "netlist" else "{:.2f}".format(value), "-", "missing in " + view, path])
        continue
    model_value = model[key][0]
    netlist_value, path, direction = netlist[key]
    optimism = model_value - netlist_value if arc == "clock_to_output_min" else netlist_value - model_value
    status = "optimistic" if optimism > LIMIT else "ok"
    if status != "ok":
        fail("{} {} ({}): model {:.2f} ps, netlist {:.2f} ps, optimistic by {:.2f} ps".format(
            port, arc, clock, model_value, netlist_value, optimism))
    rows.append([port, group(port), clock, arc, "{:.2f}".format(model_value), "{:.2f}".format(netlist_value),
                 "{:.2f}".format(optimism), status, path])

# Ports without any arc pass only where the netlist shows why
for port in sorted(set(model_untimed) | set(netlist_untimed)):
    reason = netlist_untimed.get(port)
    timed = [key for key in set(model) | set(netlist) if key[0] == port]
    if timed:
        continue
    if reason not in ACCEPTED_UNTIMED or port not in model_untimed:
        fail("port {} untimed ({})".format(port, reason or "timed in the model only"))
        status = "untimed"
    else:
        status = "untimed, " + reason
    rows.append([port, group(port), "-", "none", "-", "-", "-", status, "-"])

with open(table_path, "w", newline="") as target:
    writer = csv.writer(target, delimiter="\t", lineterminator="\n")
    writer.writerow(["port", "group", "clock", "arc", "model_ps", "netlist_ps", "optimism_ps", "status", "netlist_path"])
    writer.writerows(rows)

# Summarize by port group
compared = [row for row in rows if row[6] != "-"]
groups = sorted({row[1] for row in compared})
print("check_model: {} {:<12} {:>5} {:>26} {:>26}".format(name, "group", "arcs", "largest optimism ps", "largest pessimism ps"))
for port_group in groups:
    members = [row for row in compared if row[1] == port_group]
    worst = max(members, key=lambda row: float(row[6]))
    best = min(members, key=lambda row: float(row[6]))
    print("check_model: {} {:<12} {:>5} {:>8} {:<17} {:>8} {:<17}".format(
        name, port_group, len(members), worst[6], worst[0] + " " + worst[3].replace("clock_to_output", "c2q"),
        "{:.2f}".format(-float(best[6])), best[0] + " " + best[3].replace("clock_to_output", "c2q")))
untimed = [row for row in rows if row[3] == "none"]
if untimed:
    print("check_model: {} untimed in both views: {}".format(
        name, ", ".join("{} ({})".format(row[0], row[7].split(", ")[-1]) for row in untimed)))

if not compared:
    fail("no arc compared")
if failures:
    print("check_model: FAIL {}: {} of {} arcs or ports fail, table in {}".format(
        name, len(failures), len(rows), table_path))
    sys.exit(1)
worst = max(compared, key=lambda row: float(row[6]))
best = min(compared, key=lambda row: float(row[6]))
print("check_model: PASS {}: {} arcs within {:.0f} ps, largest optimism {} ps ({} {}), "
      "largest pessimism {:.2f} ps ({} {}), table in {}".format(
          name, len(compared), LIMIT, worst[6], worst[0], worst[3], -float(best[6]), best[0], best[3], table_path))
