# ============================================================================
# simulator.py    Simulator runs shared by the check scripts
# ============================================================================

import os
import shlex
import subprocess

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
COMMAND_FILE = os.path.join(ROOT, "tools", "sim_command")

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = [
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
]
SRAM_MODELS = [
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"),
    os.path.join(PDK_ROOT, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v"),
]


class SimulationError(Exception):
    pass


def command_template():
    # SIM in the environment overrides the command file
    text = os.environ.get("SIM")
    if not text:
        if not os.path.isfile(COMMAND_FILE):
            raise SimulationError("no simulator command: %s is missing" % COMMAND_FILE)
        with open(COMMAND_FILE) as handle:
            lines = [line.strip() for line in handle
                     if line.strip() and not line.lstrip().startswith("#")]
        if len(lines) != 1:
            raise SimulationError("%s must hold exactly one command line" % COMMAND_FILE)
        text = lines[0]
    for field in ("{files}", "{top}"):
        if field not in text:
            raise SimulationError("simulator command lacks %s" % field)
    return text


def write_file_list(path, sources, include_dirs=(), defines=()):
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        raise SimulationError("missing source: " + ", ".join(missing))
    with open(path, "w") as handle:
        for define in defines:
            handle.write("+define+%s\n" % define)
        for folder in include_dirs:
            handle.write("+incdir+%s\n" % os.path.abspath(folder))
        for source in sources:
            handle.write(os.path.abspath(source) + "\n")


def run(file_list, top, log_path, seed=1, threads=4, timeout=1800):
    """Runs one simulation and returns (exit code, log text)."""
    template = command_template()
    command = template.format(files=shlex.quote(os.path.abspath(file_list)), top=top,
                              seed=int(seed), threads=min(int(threads), 4))
    try:
        result = subprocess.run(command, shell=True, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        with open(log_path, "w") as handle:
            handle.write(output)
        raise SimulationError("simulation timed out after %d s, log %s" % (timeout, log_path))
    with open(log_path, "w") as handle:
        handle.write("# " + command + "\n")
        handle.write(result.stdout)
    return result.returncode, result.stdout
