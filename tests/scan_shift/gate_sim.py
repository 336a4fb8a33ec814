"""Steps common to both gate-level simulations: tools, cell models, netlist copies and builds."""

import fcntl
import hashlib
import re
import shutil
import subprocess
from collections import Counter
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


def copy_netlist(level, work, rev=None):
    """Copy a level's chain report and its scan netlist, or its routed netlist of revision rev.

    Returns the netlist copy, the report copy and the count of physical-only cells left out.
    """
    source = ROOT / "build" / level
    netlist = source / "scan.v"
    report = source / "reports/scan_chains.txt"
    for path in (netlist, report) if rev is None else (report,):
        if not path.is_file():
            raise CheckError(f"{path.relative_to(ROOT)} is missing (make scan LEVEL={level})")
    work.mkdir(parents=True, exist_ok=True)
    with open(source / ".lock", "a") as lock:
        fcntl.flock(lock, fcntl.LOCK_SH)
        if rev is None:
            shutil.copyfile(netlist, work / f"{level}.v")
        shutil.copyfile(report, work / f"{level}_chains.txt")
    skipped = Counter()
    if rev is not None:
        skipped = copy_final(level, rev, work / f"{level}.v")
    return work / f"{level}.v", work / f"{level}_chains.txt", skipped


PHYSICAL_ONLY = re.compile(r"^[ \t]*((?:TAPCELL|FILLER|DECAP)\w*)[ \t]+\S+[ \t]*\(\s*\)[ \t]*;[ \t]*\n", re.M)
PHYSICAL_MASTER = re.compile(r"^[ \t]*(?:TAPCELL|FILLER|DECAP)\w*[ \t].*", re.M)


def copy_final(level, rev, copy):
    """Copy the routed netlist without its tap, filler and decap cells, counted by master."""
    source = ROOT / "build" / f"{level}-{rev}" / "final.v"
    if not source.is_file():
        raise CheckError(f"{source.relative_to(ROOT)} is missing (make final LEVEL={level} REV={rev})")

    # The flow takes no lock on a run folder, so this is a plain copy, refused when the file
    # changed while it was read or ends early.
    before = source.stat()
    data = source.read_bytes()
    after = source.stat()
    if (before.st_size, before.st_mtime_ns) != (after.st_size, after.st_mtime_ns) or len(data) != after.st_size:
        raise CheckError(f"{source.relative_to(ROOT)} changed while it was copied")
    text = data.decode()
    if not text.rstrip().endswith("endmodule"):
        raise CheckError(f"{source.relative_to(ROOT)} ends before its last endmodule")

    # Physical-only cells have no signal pins and no simulation model, so they are left out by
    # master name. One with a connection stops the check.
    skipped = Counter(match.group(1) for match in PHYSICAL_ONLY.finditer(text))
    text = PHYSICAL_ONLY.sub("", text)
    connected = PHYSICAL_MASTER.search(text)
    if connected:
        raise CheckError(f"{source.relative_to(ROOT)}: physical-only cell with connections: {connected.group(0).strip()}")
    copy.write_text(text)
    return skipped


def print_physical(level, skipped):
    if skipped:
        kinds = Counter()
        for master, count in skipped.items():
            kinds[re.match(r"[A-Z]+", master).group(0)] += count
        listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        print(f"{level}: {sum(skipped.values())} physical-only cells left out ({listed})")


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
