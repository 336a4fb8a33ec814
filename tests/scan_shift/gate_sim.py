"""Steps common to both gate-level simulations: tools, cell models, netlist copies and builds."""

import fcntl
import hashlib
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
MACRO_MODELS = ["sim/asap7_icg.sv", "sim/fakeregfile_64x64.sv", "sim/fakeregfile_128x64.sv"]


class CheckError(Exception):
    pass


def require_tools(*names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise CheckError(f"missing tools: {', '.join(missing)}")


def cell_models():
    """Kit cells from Liberty, then our own clock gate and SRAM models."""
    script = ROOT / "tests/scan_shift/cell_models.sh"
    if subprocess.run([str(script)], cwd=ROOT).returncode != 0:
        raise CheckError("cell models could not be built from the kit's Liberty")
    models = [ROOT / "build/sim_cells/asap7_cells.v"] + [ROOT / name for name in MACRO_MODELS]
    for model in models:
        if not model.is_file():
            raise CheckError(f"missing model {model.relative_to(ROOT)}")
    return models


def copy_netlist(level, work):
    """Copy a level's scan netlist and chain report while holding the flow's lock on them."""
    source = ROOT / "build" / level
    netlist = source / "scan.v"
    report = source / "reports/scan_chains.txt"
    for path in (netlist, report):
        if not path.is_file():
            raise CheckError(f"{path.relative_to(ROOT)} is missing (make scan LEVEL={level})")
    work.mkdir(parents=True, exist_ok=True)
    with open(source / ".lock", "a") as lock:
        fcntl.flock(lock, fcntl.LOCK_SH)
        shutil.copyfile(netlist, work / f"{level}.v")
        shutil.copyfile(report, work / f"{level}_chains.txt")
    return work / f"{level}.v", work / f"{level}_chains.txt"


def start(command, log):
    with open(log, "w") as handle:
        return subprocess.Popen([str(part) for part in command], cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)


def finish(process, what, log, timeout):
    try:
        status = process.wait(timeout=timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        process.wait()
        raise CheckError(f"{what} took more than {timeout} s, see {log.relative_to(ROOT)}")
    if status != 0:
        raise CheckError(f"{what} exited with {status}, see {log.relative_to(ROOT)}")


def build_needed(target, command, inputs):
    """True unless target was built by the same command from inputs with the same content."""
    digest = hashlib.sha256(" ".join(str(part) for part in command).encode())
    for path in inputs:
        digest.update(Path(path).read_bytes())
    stamp = Path(f"{target}.sha256")
    if Path(target).exists() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return None
    stamp.unlink(missing_ok=True)
    return stamp, digest.hexdigest()


def last_line(log, prefix):
    lines = [line for line in Path(log).read_text(errors="replace").splitlines() if line.startswith(prefix)]
    return lines[-1] if lines else None
