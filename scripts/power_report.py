# ============================================================================
# power_report.py : instance power from a sign-off power report
# ============================================================================

import math

# Accepted header names. Power columns carry their unit in the name, and a
# bare total is kept in the report's own unit.
INSTANCE_COLUMNS = ("instance", "instance_name", "inst", "name")
POWER_COLUMNS    = {"total_mw": 1.0, "total_power_mw": 1.0, "power_mw": 1.0,
                    "total_uw": 1e-3, "total_power_uw": 1e-3, "power_uw": 1e-3,
                    "total_w": 1e3, "total_power_w": 1e3, "power_w": 1e3,
                    "total": None, "total_power": None}


def plain_name(name):
    return name.replace("\\", "")


def read_instance_power(path):
    """Power by instance in mW (or the report's unit for a bare total).

    Returns power_of, unit, columns and a list of errors. Every line that
    does not parse is an error, and so is a report without instance rows."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines:
        return {}, None, None, ["%s is empty" % path]

    header = [field.strip().lower() for field in lines[0].split("\t")]
    instance_column = next((header.index(name) for name in INSTANCE_COLUMNS if name in header), None)
    power_name = next((name for name in POWER_COLUMNS if name in header), None)
    if instance_column is None or power_name is None:
        return {}, None, None, ["unknown header of %s: %s" % (path, header)]
    power_column = header.index(power_name)
    scale = POWER_COLUMNS[power_name]
    unit = "mW" if scale is not None else "report units"

    power_of = {}
    unparsed = []
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError("%d fields" % len(fields))
            value = float(fields[power_column])
            if not math.isfinite(value) or value < 0:
                raise ValueError("power %s" % fields[power_column])
        except ValueError as error:
            unparsed.append("line %d (%s)" % (number, error))
            continue
        name = plain_name(fields[instance_column].strip())
        power_of[name] = power_of.get(name, 0.0) + value * (scale or 1.0)

    errors = []
    if unparsed:
        errors.append("%d unparsed lines in %s, such as %s" % (len(unparsed), path, unparsed[:3]))
    if not power_of:
        errors.append("no instance rows in %s" % path)
    return power_of, unit, (header[instance_column], power_name), errors
