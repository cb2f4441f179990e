# Chip-level Icarus benches with probes

import os
import re
import shutil
import subprocess

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/nonexistent"), "ihp-sg13g2/libs.ref")
MODELS = [
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
]
LIBRARIES = ["sg13g2_io/verilog/sg13g2_io.v", "sg13g2_stdcell/verilog/sg13g2_stdcell.v"]


def check_probes(rtl, probes, say, fail):
    for name, pattern, label in probes:
        path = os.path.join(rtl, name)
        if not re.search(pattern, open(path).read()):
            fail("the testbench probes a name that %s lacks: %s" % (name, label))
    say("all %d probed names found in the RTL" % len(probes))


def compile_bench(bench, files, work, timeout, say, fail):
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail("%s is not installed" % tool)

    # Icarus 12 takes no host packets into the chip top, so demand 13
    banner = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    version = re.search(r"version (\d+)\.", banner)
    if not version or int(version.group(1)) < 13:
        fail("Icarus Verilog 13 or later is needed, found: %s" % (banner.splitlines() or ["nothing"])[0])
    models = [os.path.join(KIT, path) for path in MODELS]
    libraries = [os.path.join(KIT, path) for path in LIBRARIES]
    for path in models + libraries:
        if not os.path.isfile(path):
            fail("missing kit file " + path)

    top = os.path.splitext(os.path.basename(bench))[0]
    image = os.path.join(work, top + ".vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", top, "-o", image, bench] + files + models
    for path in libraries:
        command += ["-l", path]
    log = os.path.join(work, "compile.log")
    say("compiling with Icarus (log in %s)" % os.path.relpath(log, ROOT))
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail("iverilog took longer than %d s" % timeout)
    with open(log, "w") as stream:
        stream.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.isfile(image):
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:10]:
            say("  " + line)
        fail("iverilog failed (log in %s)" % os.path.relpath(log, ROOT))
    return image
