"""Runs a generated testbench in the simulator that the make rules name."""

import os
import pathlib
import shlex
import subprocess
import time


class SimulationError(Exception):
    pass


def run(command, files, top, folder, timeout):
    """Simulate top from files; return the log. Any exit other than 0, or a time-out, raises."""
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder.resolve() / "files.f"
    file_list.write_text("".join(f"{os.path.abspath(path)}\n" for path in files))
    log_path = folder / "sim.log"
    words = shlex.split(command)
    if os.sep in words[0]:
        words[0] = os.path.abspath(words[0])
    start = time.monotonic()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(words + [str(file_list), top], cwd=folder,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise SimulationError(f"the simulation timed out after {timeout} s, see {log_path}")
    except OSError as error:
        raise SimulationError(f"the simulator could not start ({error})")
    text = log_path.read_text(errors="replace")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise SimulationError(f"the simulator exited with {result.returncode} after {seconds:.0f} s: {tail}")
    if "SIM END" not in text:
        raise SimulationError(f"the testbench did not reach its end, see {log_path}")
    return text


def port_declarations(module, values):
    """Testbench variables for every port of module: inputs driven from values (default 0)."""
    lines = []
    for port in module.ports:
        width = module.width[port]
        span = f"[{width - 1}:0] " if width > 1 else ""
        if module.direction[port] == "input":
            lines.append(f"  logic {span}{port} = {values.get(port, 0)};")
        else:
            lines.append(f"  wire {span}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in module.ports)
    return "\n".join(lines), connections


def hierarchical(path):
    """A testbench reference to an instance path given as a/b with escaped names."""
    parts = []
    for part in path.split("/"):
        if part.replace("_", "a").isalnum() and not part[0].isdigit():
            parts.append(part)
        else:
            parts.append(f"\\{part} ")
    return ".".join(parts)
