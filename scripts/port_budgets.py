import csv
import fnmatch
import re
import sys
import tomllib

configuration_path, *sdc_paths = sys.argv[1:]


# the port entries of a configuration and of the files it includes, in the order the command reads them
def port_entries(path):
    with open(path, "rb") as stream:
        configuration = tomllib.load(stream)
    included = configuration.get("include", [])
    found = []
    for name in [included] if isinstance(included, str) else included:
        found += port_entries(name)
    return found + configuration.get("timing", {}).get("port", [])


entries = port_entries(configuration_path)
if not entries:
    sys.exit(f"{configuration_path}: no [[timing.port]] entry")

delay_pattern = re.compile(
    r"^set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\](.*?)\[get_ports \{(\S+)\}\]$")
driver_pattern = re.compile(r"^set_driving_cell (?:-(?:rise|fall|min|max)\s+)*-lib_cell (\S+) .*\[get_ports \{(\S+)\}\]$")
transition_pattern = re.compile(r"^set_input_transition (?:-(?:rise|fall|min|max)\s+)*([\d.]+) \[get_ports \{(\S+)\}\]$")
load_pattern = re.compile(r"^set_load -pin_load ([\d.]+) \[get_ports \{(\S+)\}\]$")
reference_pattern = re.compile(r"-reference_pin \[get_pins \{(\S+)\}\]")


def entry_for(port, mode, key):
    for entry in entries:
        if mode in entry.get("modes", [mode]) and fnmatch.fnmatchcase(port, entry["name"]) and key in entry:
            return entry
    return None


def bus_of(port):
    found = re.match(r"^(.*)\[(\d+)\]$", port)
    return (found.group(1), int(found.group(2))) if found else (port, None)


def ranges(base, indices):
    if indices == [None]:
        return base
    indices = sorted(indices, reverse=True)
    parts = []
    high = low = indices[0]
    for index in indices[1:] + [None]:
        if index is not None and index == low - 1:
            low = index
            continue
        parts.append(f"{base}[{high}]" if high == low else f"{base}[{high}:{low}]")
        if index is not None:
            high = low = index
    return " ".join(parts)


def nanoseconds(picoseconds):
    return f"{picoseconds / 1000:.3f}"


# delays, drivers and loads of every port, as the constraints were read
rows = {}
for path in sdc_paths:
    mode = re.search(r"_([a-z]+)\.sdc$", path).group(1)
    delays = {}
    drivers = {}
    loads = {}
    transitions = {}
    with open(path) as stream:
        for line in stream:
            line = line.strip()
            if found := delay_pattern.match(line):
                direction, value, clock, options, port = found.groups()
                reference = reference_pattern.search(options)
                sides = [side for side in ("min", "max") if f"-{side}" in options] or ["min", "max"]
                record = delays.setdefault((port, direction), {"clock": clock, "reference": reference.group(1) if reference else ""})
                for side in sides:
                    previous = record.get(side)
                    value_ps = float(value)
                    record[side] = value_ps if previous is None else (min if side == "min" else max)(previous, value_ps)
            elif found := driver_pattern.match(line):
                drivers[found.group(2)] = found.group(1)
            elif found := transition_pattern.match(line):
                transitions[found.group(2)] = max(transitions.get(found.group(2), 0.0), float(found.group(1)))
            elif found := load_pattern.match(line):
                loads[found.group(2)] = float(found.group(1))
    if not delays:
        sys.exit(f"{path}: no port delay read")

    for (port, direction), record in delays.items():
        key = f"{direction}_ns"
        budget = entry_for(port, mode, key)
        if budget is None:
            sys.exit(f"{path}: {port} has an {direction} delay in {mode} but no budget in {configuration_path}")
        electrical = entry_for(port, mode, "driver")
        base, index = bus_of(port)
        fields = (mode, base, direction, f"{budget[key][0]:.3f}", f"{budget[key][1]:.3f}",
                  nanoseconds(record["min"]), nanoseconds(record["max"]), record["clock"], record["reference"],
                  drivers.get(port, "") if direction == "input" else "",
                  f"{loads[port]:g}" if port in loads else "",
                  f"{transitions[port]:g}" if port in transitions else "",
                  electrical["driver"] if electrical else "", f"{electrical['load_ff']:g}" if electrical else "",
                  budget["name"])
        rows.setdefault(fields, []).append(index)

writer = csv.writer(sys.stdout, lineterminator="\n")
writer.writerow(["mode", "ports", "direction", "bits", "bound_min_ns", "bound_max_ns", "sdc_min_ns", "sdc_max_ns",
                 "clock", "reference_pin", "sdc_driver", "sdc_load_ff", "sdc_max_transition_ps", "budget_driver", "budget_load_ff",
                 "budget_entry"])
for fields, indices in sorted(rows.items(), key=lambda item: (item[0][0], item[0][2], item[0][1])):
    mode, base, direction, *rest = fields
    writer.writerow([mode, ranges(base, indices), direction, len(indices), *rest])
