#!/usr/bin/env python3
"""Stage times of one make run, from its log and the build folder.

usage: scripts/stage_times.py MAKE_LOG [BUILD_DIR]

MAKE_LOG is make's output with each line prefixed by the wall-clock time
(HH:MM:SS) at which it was printed, as runs/make_signoff_1.rst shows how to
write it; the logs of several make runs may follow each other, each run's
lines after a line that starts with '==='. A stage starts at the time of its
command line; it ends at the last change of its flow log
(BUILD_DIR/LEVEL/orfs/logs/.../STEM.log), a sign-off run at its SIGNOFF line.
A stage that a later make run starts again, or a sign-off run without a
SIGNOFF line, was stopped: it ends at its make run's last line and is marked
so. The own checks run one after the other, so each ends where the next
starts, and the last at the log's last line. Prints one row a stage, in
order of start.
"""
import datetime
import os
import re
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    log_path = sys.argv[1]
    build = sys.argv[2] if len(sys.argv) == 3 else "build"
    lines = open(log_path, errors="replace").read().splitlines()
    stamp = re.compile(r"^(\d\d):(\d\d):(\d\d) (.*)$")
    day = datetime.date.fromtimestamp(os.path.getmtime(log_path))
    rows = []
    own = []
    last = None
    run = 0
    run_ends = {}
    previous = None
    offset = 0
    for line in lines:
        if line.startswith("==="):
            run += 1
            continue
        match = stamp.match(line)
        if not match:
            continue
        hours, minutes, seconds, text = match.groups()
        moment = datetime.datetime.combine(day, datetime.time(int(hours), int(minutes), int(seconds)))
        if previous is not None and moment + datetime.timedelta(days=offset) < previous:
            offset += 1
        moment += datetime.timedelta(days=offset)
        previous = moment
        last = moment
        run_ends[run] = moment
        level = re.search(r"BUILD_DIR=\S*/build/(agg_\w+)", text)
        stem = re.search(r"RUN_LOG_NAME_STEM=(\S+)", text)
        if level and stem:
            rows.append([level.group(1), stem.group(1), moment, flow_log(build, level.group(1), stem.group(1)), run])
        elif level and text.rstrip().endswith("1_2_yosys.v"):
            rows.append([level.group(1), "1_2_yosys", moment, flow_log(build, level.group(1), "1_2_yosys"), run])
        elif level and re.search(r"\ssynth$", text.rstrip()):
            rows.append([level.group(1), "1_synth", moment, flow_log(build, level.group(1), "1_synth"), run])
        elif re.match(r"signoff run signoff/(\w+)\.toml$", text.strip()):
            name = re.match(r"signoff run signoff/(\w+)\.toml$", text.strip()).group(1)
            rows.append([name, "signoff", moment, None, run])
        elif re.match(r"SIGNOFF \w+ (\w+)", text.strip()):
            name = re.match(r"SIGNOFF \w+ (\w+)", text.strip()).group(1)
            for row in reversed(rows):
                if row[0] == name and row[1] == "signoff" and row[3] is None and row[4] == run:
                    row[3] = moment
                    break
        elif re.match(r"scripts/\w+", text.strip()):
            own.append([text.strip().split()[0], moment])
    if not rows:
        sys.exit("no stage command lines with a time stamp in " + log_path)
    print("%-9s %-22s %8s %8s %8s" % ("level", "stage", "start", "end", "minutes"))
    for index, (level, stage, start, end, run) in enumerate(rows):
        again = any(row[0] == level and row[1] == stage and row[4] > run for row in rows[index + 1:])
        if again or end is None:
            end = run_ends[run]
            note = " stopped"
        elif isinstance(end, str):
            if not os.path.exists(end):
                sys.exit("missing %s for %s %s" % (end, level, stage))
            end = datetime.datetime.fromtimestamp(os.path.getmtime(end))
            note = ""
        else:
            note = ""
        print("%-9s %-22s %8s %8s %8.1f%s" % (level, stage, start.strftime("%H:%M:%S"),
                                             end.strftime("%H:%M:%S"), (end - start).total_seconds() / 60, note))
    for index, (check, start) in enumerate(own):
        end = own[index + 1][1] if index + 1 < len(own) else last
        print("%-9s %-22s %8s %8s %8.1f" % ("own", check, start.strftime("%H:%M:%S"),
                                           end.strftime("%H:%M:%S"), (end - start).total_seconds() / 60))


def flow_log(build, level, stem):
    base = os.path.join(build, level, "orfs", "logs", "asap7", level, "base")
    return os.path.join(base, stem + ".log")


if __name__ == "__main__":
    main()
