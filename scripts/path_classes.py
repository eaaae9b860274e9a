"""Sorts the endpoints that path_classes.tcl lists into the classes of the timing record."""

import csv
import re
import sys

MACRO = r"u_[a-z_]+\.u_(ram(_high|_low)?|lane[0-3])\.u_macro/"
PARTITION_PIN = r"^u_ch[0-3]/"


def macro_pin(name):
    return re.search(MACRO, name) is not None


def is_port(name):
    return "/" not in name


def unit(name):
    return re.split(r"[./]", name)[0]


def classify(level, start, end):
    if macro_pin(start):
        return "SRAM read"
    if level == "tmu_channel":
        bank = r"^u_hist_(rise|fall)\."
        write_data = re.search(r"/[AB]_DIN\[", end) is not None
        if re.search(bank, start) and re.search(bank, end) and (write_data or not macro_pin(end)):
            return "histogram read-modify-write"
    if macro_pin(end):
        return "into the SRAMs"
    if level in ("decorah_tmu", "decorah_tmu_2p"):
        if start == "ret_ready":
            return "ret_ready"
        start_partition = re.search(PARTITION_PIN, start) is not None
        end_partition = re.search(PARTITION_PIN, end) is not None
        if (start_partition and is_port(end)) or (end_partition and is_port(start)):
            return "south band"
        if start_partition or end_partition:
            return "north strip"
    if level == "tmu_channel":
        port = start if is_port(start) else end if is_port(end) else ""
        if re.match(r"(rec_|bist_)", port):
            return "north strip ports"
        if re.match(r"(sample|vector|fail)", port):
            return "south band ports"
    if is_port(start) or is_port(end):
        return "other ports"
    return f"other, {unit(start)} to {unit(end)}"


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: path_classes.py LEVEL ENDPOINTS.tsv ...")
    level = sys.argv[1]
    if level not in ("tmu_channel", "decorah_tmu", "decorah_tmu_2p"):
        sys.exit(f"path_classes.py: unknown level {level}")
    for table in sys.argv[2:]:
        classes = {}
        with open(table) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        if not rows and open(table).read().strip() == "":
            sys.exit(f"path_classes.py: {table} is empty, not even a header")
        for row in rows:
            slack = float(row["slack"])
            name = classify(level, row["startpoint"], row["endpoint"])
            worst, failing, count, example = classes.get(name, (None, 0, 0, ""))
            if worst is None or slack < worst:
                worst = slack
                example = f'{row["startpoint"]} -> {row["endpoint"]}'
            classes[name] = (worst, failing + (slack < 0), count + 1, example)
        # Unit pairs that meet their timing are shown as one line.
        merged = {}
        for name, entry in classes.items():
            if name.startswith("other, ") and entry[1] == 0:
                name = "other, meeting timing"
            worst, failing, count, example = merged.get(name, (None, 0, 0, ""))
            if worst is None or entry[0] < worst:
                worst, example = entry[0], entry[3]
            merged[name] = (worst, failing + entry[1], count + entry[2], example)
        classes = merged
        print(f"{table}: {len(rows)} endpoints")
        print(f'{"class":36s} {"worst ns":>9s} {"failing":>8s} {"listed":>7s}  worst path')
        for name, (worst, failing, count, example) in sorted(classes.items(), key=lambda item: item[1][0]):
            print(f"{name:36s} {worst:9.3f} {failing:8d} {count:7d}  {example}")
        print()


if __name__ == "__main__":
    main()
