#!/usr/bin/env python3
# ============================================================================
# peak_memory.py : peak memory of a job's process tree
# ============================================================================

import argparse
import ctypes
import os
import re
import signal
import sys
from datetime import datetime, timezone

GIB = 1 << 30
PR_SET_CHILD_SUBREAPER = 36
HEADER = f"{'job':<28} {'peak_GiB':>10}  {'start':<20}  {'end':<20}  {'exit':>4}  measured by\n"


def stamp():
    return datetime.now(timezone.utc).strftime("%Y-%m-%dT%H:%M:%SZ")


def read(path):
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Control group
# ============================================================================

def own_cgroup():
    """The cgroup v2 folder of this process, or None and the reason."""
    mount = None
    for line in read("/proc/self/mountinfo").splitlines():
        fields = line.split()
        kind = fields[fields.index("-") + 1]
        if kind == "cgroup2":
            mount = (fields[3], fields[4])
            break
    if mount is None:
        return None, "no cgroup v2 hierarchy"
    for line in read("/proc/self/cgroup").splitlines():
        if line.startswith("0::"):
            path = line[3:]
            break
    else:
        return None, "in no cgroup v2 group"
    root, point = mount
    if not (path + "/").startswith(root.rstrip("/") + "/"):
        return None, f"cgroup {path} lies outside the cgroup v2 mount"
    return os.path.join(point, path[len(root.rstrip("/")):].lstrip("/")), None


def make_cgroup(name):
    """A group for the job with a leaf for its command, or None and the reason.

    The group itself holds no process, so that a nested job can add its own
    group beside the leaf, and the group's peak covers both."""
    parent = os.environ.get("PEAK_MEMORY_CGROUP")
    if not parent:
        parent, reason = own_cgroup()
        if parent is None:
            return None, reason
    try:
        controllers = read(os.path.join(parent, "cgroup.subtree_control")).split()
    except OSError as error:
        return None, f"cgroup v2 unreadable: {error.strerror}"
    if "memory" not in controllers:
        return None, "no cgroup v2 memory controller"
    group = os.path.join(parent, f"{re.sub(r'[^A-Za-z0-9_.-]', '_', name)}.{os.getpid()}")
    try:
        os.mkdir(group)
        os.mkdir(os.path.join(group, "job"))
        with open(os.path.join(group, "cgroup.subtree_control"), "w") as handle:
            handle.write("+memory")
    except OSError as error:
        remove_cgroup(group)
        return None, f"no cgroup v2 group made: {error.strerror}"
    if not os.path.exists(os.path.join(group, "memory.peak")):
        remove_cgroup(group)
        return None, "no cgroup v2 memory.peak"
    return group, None


def remove_cgroup(group):
    for folder in (os.path.join(group, "job"), group):
        try:
            os.rmdir(folder)
        except OSError:
            pass


# ============================================================================
# Process tree
# ============================================================================

def tree_memory(root):
    """Memory of every descendant of root, in bytes, and whether all of it
    was proportional set size."""
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            stat = read(f"/proc/{entry}/stat")
        except OSError:
            continue
        parents[int(entry)] = int(stat[stat.rindex(")") + 2:].split()[1])

    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    members = []
    pending = list(children.get(root, []))
    while pending:
        pid = pending.pop()
        members.append(pid)
        pending.extend(children.get(pid, []))

    total = 0
    proportional = True
    for pid in members:
        # A zombie or a process that has just ended has no Pss line.
        try:
            match = re.search(r"^Pss:\s+(\d+) kB", read(f"/proc/{pid}/smaps_rollup"), re.M)
            total += int(match.group(1)) * 1024 if match else 0
            continue
        except (FileNotFoundError, ProcessLookupError):
            continue
        except OSError:
            pass
        try:
            total += int(read(f"/proc/{pid}/statm").split()[1]) * os.sysconf("SC_PAGE_SIZE")
            proportional = False
        except (OSError, IndexError, ValueError):
            pass
    return total, len(members), proportional


# ============================================================================
# Job
# ============================================================================

def run(command, group, interval):
    """Runs the command to its end. Returns its exit status, the peak in
    bytes or None, and how it was measured."""
    # Orphaned grandchildren are handed to this process, so that the walk
    # from it still finds them.
    try:
        ctypes.CDLL(None, use_errno=True).prctl(PR_SET_CHILD_SUBREAPER, 1, 0, 0, 0)
    except (OSError, AttributeError):
        pass

    signal.signal(signal.SIGCHLD, signal.SIG_DFL)

    # The job waits on the pipe until it stands in its cgroup.
    ready, go = os.pipe()
    child = os.fork()
    if child == 0:
        os.close(go)
        os.read(ready, 1)
        try:
            os.execvp(command[0], command)
        except OSError as error:
            print(f"peak_memory: {command[0]}: {error.strerror}", file=sys.stderr)
            os._exit(127)
    os.close(ready)

    how = None
    if group:
        try:
            with open(os.path.join(group, "job", "cgroup.procs"), "w") as handle:
                handle.write(str(child))
        except OSError as error:
            remove_cgroup(group)
            group = None
            how = f"job not moved into its cgroup: {error.strerror}"
    os.close(go)

    # An interrupt from the terminal reaches the job directly; a terminate
    # from make reaches only this process and is passed on.
    signal.signal(signal.SIGINT, signal.SIG_IGN)
    signal.signal(signal.SIGQUIT, signal.SIG_IGN)

    def pass_on(received, frame):
        try:
            os.kill(child, received)
        except ProcessLookupError:
            pass

    for number in (signal.SIGTERM, signal.SIGHUP):
        signal.signal(number, pass_on)
    signal.pthread_sigmask(signal.SIG_BLOCK, [signal.SIGCHLD])

    peak = None
    samples = 0
    proportional = True
    status = None
    while status is None:
        if not group:
            total, members, whole = tree_memory(os.getpid())
            if members:
                samples += 1
                peak = max(peak or 0, total)
                proportional = proportional and whole
        # Short jobs are sampled more often at the start. The exponent stops
        # at 10, since a float of 2 ** samples overflows after some 1,000
        # samples of a long job.
        signal.sigtimedwait([signal.SIGCHLD], min(interval, 0.1 * 2 ** min(samples, 10)))
        while True:
            try:
                pid, code = os.waitpid(-1, os.WNOHANG)
            except ChildProcessError:
                status = 255 if status is None else status
                break
            if pid == 0:
                break
            if pid == child:
                status = os.waitstatus_to_exitcode(code)
                status = 128 - status if status < 0 else status

    # A cgroup's peak also counts the page cache of the files that the job
    # writes, which the sets of /proc leave out.
    if group:
        try:
            peak = int(read(os.path.join(group, "memory.peak")))
            how = "cgroup v2 memory.peak"
        except (OSError, ValueError) as error:
            how = f"memory.peak unreadable: {getattr(error, 'strerror', error)}"
        remove_cgroup(group)
    else:
        kind = "PSS" if proportional else "PSS and RSS"
        how = f"{how}; " if how else ""
        how += f"/proc {kind}, {samples} sample{'' if samples == 1 else 's'} at most {interval:g} s apart"
        if samples < 2 or not peak:
            peak = None
            how += ": the job ended before a second sample"
    return status, peak, how


def log_line(path, name, peak, start, end, status, how):
    try:
        handle = os.open(path, os.O_WRONLY | os.O_CREAT | os.O_EXCL, 0o644)
        os.write(handle, HEADER.encode())
        os.close(handle)
    except FileExistsError:
        pass
    if peak is None:
        figure = "unmeasured"
    else:
        figure = f"{peak / GIB:.3f}" if peak >= GIB / 1000 else "<0.001"
    with open(path, "a") as handle:
        handle.write(f"{name:<28} {figure:>10}  {start:<20}  {end:<20}  {status:>4}  {how}\n")


def main():
    parser = argparse.ArgumentParser(description="Run a command and record the peak memory of its processes.")
    parser.add_argument("--name", required=True, help="the job's name in the log")
    parser.add_argument("--log", required=True, help="file to which the job's line is added")
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between samples of /proc")
    parser.add_argument("--run-only", action="store_true", help="run the command and measure nothing")
    parser.add_argument("command", nargs="+")
    options = parser.parse_args()

    if options.run_only:
        os.execvp(options.command[0], options.command)

    group, reason = make_cgroup(options.name)
    if group:
        os.environ["PEAK_MEMORY_CGROUP"] = group
    start = stamp()
    status, peak, how = run(options.command, group, options.interval)
    if reason:
        how = f"{how} ({reason})"
    try:
        log_line(options.log, options.name, peak, start, stamp(), status, how)
    except OSError as error:
        print(f"peak_memory: cannot write {options.log}: {error.strerror}", file=sys.stderr)
    return status


if __name__ == "__main__":
    sys.exit(main())
