#!/usr/bin/env python3
"""Source-window model runs"""

import argparse
import pathlib
import re
import subprocess
import sys
import time

HERE = pathlib.Path(__file__).resolve().parent
TIME_LIMIT = 300

# model file and deadlock mode; the pipeline model clocks every cycle, so
# its liveness is checked by its own starvation assertion
MODELS = {
    "window_messages": "stuck",
    "window_pipeline": "off",
}

# each mutation must make its model report an error
MUTANTS = [
    ("check_during_sweep", "window_messages",
     "    !sweeping & requests[p].count > 0",
     "    requests[p].count > 0"),
    ("requests_out_of_order", "window_messages",
     "    & (forall j: 0..RECORDS-1 do\n"
     "         j >= i | records[p].slot[j].state != WAIT_SEND\n"
     "       endforall)\n",
     ""),
    ("enable_with_recorded_number", "window_messages",
     "    write_request.base := seq_of(next_frame[s]);",
     "    if table[s].seen then\n"
     "      write_request.base := table[s].base;\n"
     "    else\n"
     "      write_request.base := seq_of(next_frame[s]);\n"
     "    endif;"),
    ("sweep_enables_at_zero", "window_messages",
     "    clear_entry(table[s]);\n  endfor;\n  sweeping := false;",
     "    table[s].enable := true;\n"
     "    table[s].base := seq_of(0);\n"
     "    for i: offset_t do\n"
     "      table[s].map[i] := false;\n"
     "    endfor;\n"
     "    table[s].seen := false;\n"
     "  endfor;\n  sweeping := false;"),
    ("victim_in_read_stage", "window_pipeline",
     "             & !(read_stage.valid & read_stage.slot = candidate)\n",
     ""),
    ("victim_in_decide_stage", "window_pipeline",
     "             & !(decide_stage.valid & decide_stage.slot = candidate) then",
     " then"),
    ("no_read_stage_bypass", "window_pipeline",
     "      elsif decide_stage.valid & decide_stage.slot = read_stage.slot then\n"
     "        line := new_line;\n",
     ""),
    ("location_without_update", "window_pipeline",
     "  if location_update.valid & location_update.row = row then",
     "  if false then"),
    ("grant_during_sweep", "window_pipeline",
     "    if initialized then\n      if csr.pending then",
     "    if true then\n      if csr.pending then"),
    ("miss_reads_far_bank", "window_pipeline",
     "        next_read[near] := bank[near][row];",
     "        next_read[near] := bank[far][row];"),
    ("dirty_not_set", "window_pipeline",
     "      cache[decide_stage.slot].dirty := cache[decide_stage.slot].dirty | changed;\n",
     ""),
]


def build(source, deadlock, folder, threads):
    name = source.stem
    c_file = folder / f"{name}.c"
    binary = folder / name
    subprocess.run(["rumur", "--quiet", "--threads", str(threads),
                    "--deadlock-detection", deadlock,
                    "--output", str(c_file), str(source)], check=True)
    subprocess.run(["cc", "-std=gnu11", "-O2", "-mcx16", "-o", str(binary),
                    str(c_file), "-lpthread"], check=True)
    return binary


def check(binary, log):
    start = time.monotonic()
    try:
        result = subprocess.run([str(binary)], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True,
                                timeout=TIME_LIMIT)
        output = result.stdout
        code = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        if isinstance(output, bytes):
            output = output.decode(errors="replace")
        code = None
    seconds = time.monotonic() - start
    log.write_text(output)

    states = re.search(r"^\s*(\d+) states, (\d+) rules fired", output, re.M)
    if code is None:
        return "timeout", seconds, None, None
    if "No error found." in output and code == 0 and states:
        return "pass", seconds, int(states.group(1)), None
    trace = re.search(r"error trace for the error:\s*\n\s*\n?\s*(.+)", output)
    reason = trace.group(1).strip() if trace else f"exit code {code}"
    return "error", seconds, int(states.group(1)) if states else None, reason


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/model")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mutants", action="store_true")
    args = parser.parse_args()

    folder = pathlib.Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    failures = 0

    # full models must pass
    for name, deadlock in MODELS.items():
        print(f"model {name}: building", flush=True)
        binary = build(HERE / f"{name}.m", deadlock, folder, args.threads)
        print(f"model {name}: checking (limit {TIME_LIMIT} s)", flush=True)
        verdict, seconds, states, reason = check(binary,
                                                 folder / f"{name}.log")
        if verdict == "pass":
            print(f"model {name}: PASS, {states} states in {seconds:.0f} s",
                  flush=True)
        else:
            failures += 1
            print(f"model {name}: FAIL ({verdict}"
                  f"{', ' + reason if reason else ''}) after {seconds:.0f} s,"
                  f" log {folder / (name + '.log')}", flush=True)

    # every mutant must be caught
    if args.mutants:
        mutant_folder = folder / "mutants"
        mutant_folder.mkdir(exist_ok=True)
        for label, name, old, new in MUTANTS:
            text = (HERE / f"{name}.m").read_text()
            if text.count(old) != 1:
                failures += 1
                print(f"mutant {label}: FAIL (pattern not found once)",
                      flush=True)
                continue
            source = mutant_folder / f"{label}.m"
            source.write_text(text.replace(old, new))
            binary = build(source, MODELS[name], mutant_folder, args.threads)
            verdict, seconds, _, reason = check(binary,
                                                mutant_folder / f"{label}.log")
            if verdict == "error":
                print(f"mutant {label}: caught in {seconds:.0f} s, {reason}",
                      flush=True)
            else:
                failures += 1
                print(f"mutant {label}: FAIL ({verdict}) after"
                      f" {seconds:.0f} s", flush=True)

    print("models: " + ("all passed" if failures == 0
                        else f"{failures} failed"), flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
