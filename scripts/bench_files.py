# Usage: bench_files.py PROJECT TOP KIT [--channel FILE] [--append FILE ...]
# Prints the simulator's file list of a top's bench as its sign-off
# configuration builds it: the kit's cell models, the design's sources, the
# bench's packages, the SRAM models that the configuration names, and the
# bench itself, which the models' fault package must precede.
import argparse
import json
import sys
import tomllib
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("project", type=Path)
parser.add_argument("top")
parser.add_argument("kit", type=Path)
parser.add_argument("--channel", type=Path, help="a file that replaces rtl/tmu_channel.sv")
parser.add_argument("--append", type=Path, nargs="*", default=[], help="files after the bench")
arguments = parser.parse_args()
project = arguments.project

setting = json.loads((project / "designs" / f"{arguments.top}.json").read_text())

# SRAM MODELS
# The configuration and every file it includes, in order.
models = []
configurations = [project / "signoff" / f"{arguments.top}.toml"]
while configurations:
    configuration = tomllib.loads(configurations.pop(0).read_text())
    includes = configuration.get("include", [])
    configurations += [project / name for name in ([includes] if isinstance(includes, str) else includes)]
    for macro in configuration.get("macro", []):
        for model in macro.get("model", []):
            if model not in models:
                models.append(model)

sources = [project / name for name in setting["files"]]
if arguments.channel:
    replaced = [index for index, name in enumerate(setting["files"]) if name == "rtl/tmu_channel.sv"]
    if len(replaced) != 1:
        sys.exit("rtl/tmu_channel.sv is not in the design's files once")
    sources[replaced[0]] = arguments.channel

bench = setting["bench"]["files"]
files = [arguments.kit / "sg13g2_udp.v", arguments.kit / "sg13g2_stdcell.v"] + sources
files += [project / name for name in bench[:-1] + models + bench[-1:]] + arguments.append
missing = [str(name) for name in files if not name.is_file()]
if missing or not models:
    sys.exit("missing: " + " ".join(missing or ["SRAM models"]))
print("\n".join(str(name) for name in files))
