"""Clock targets against the clocks chapter: the .lpf, routed logs and reports, out of context."""

import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "constraints"))

import clock_targets  # noqa: E402

LPF = os.path.join(ROOT, "constraints", "concentrator.lpf")
RELEASE_LOG = os.path.join(ROOT, "tests", "cases", "clocks", "release_seed3.log")

# the network unit out of context, runs/ooc-all.md
NETWORK_OOC = {"clk_rx": (185.67, 167.00), "clk_tx": (178.54, 167.00), "clk_core": (132.87, 107.01)}


def run(script, *args):
    return subprocess.run([sys.executable, os.path.join(ROOT, script), *map(str, args)], cwd=ROOT,
                          capture_output=True, text=True, timeout=120)


def release_log():
    with open(RELEASE_LOG) as handle:
        return handle.read()


def slowed(text, old="(PASS at 25.00 MHz)", new="(PASS at 20.00 MHz)"):
    assert old in text
    return text.replace(old, new)


def without(text, clock):
    kept = [line for line in text.splitlines() if "'%s'" % clock not in line]
    assert len(kept) == len(text.splitlines()) - 1
    return "\n".join(kept) + "\n"


def figures(text):
    """Clock name: (achieved, target) of a log."""
    return {match.group(1): (float(match.group(2)), float(match.group(4)))
            for match in map(clock_targets.FMAX.search, text.splitlines()) if match}


def report(clocks):
    step = {"from": {"cell": "source", "loc": [87, 20]}, "to": {"cell": "sink", "loc": [87, 22]}}
    path = {"from": "posedge clk_sdram", "to": "posedge clk_sdram",
            "path": [dict(step, type="clk-to-q", delay=0.93), dict(step, type="routing", delay=6.19, net="n")]}
    return {"fmax": {name: {"achieved": achieved, "constraint": target}
                     for name, (achieved, target) in clocks.items()},
            "critical_paths": [path]}


def write_json(path, data):
    path.write_text(json.dumps(data))
    return path


# .lpf

def test_committed_lpf_has_the_chapter_targets():
    with open(LPF) as handle:
        assert clock_targets.lpf_errors(handle.read()) == []


def test_slowed_lpf_clock_fails():
    with open(LPF) as handle:
        text = handle.read().replace('"clk_lo" 25 MHZ', '"clk_lo" 20 MHZ')
    assert clock_targets.lpf_errors(text) == [
        'clk_lo: FREQUENCY PORT "clk_lo" 20 MHz, the clocks chapter gives 25.00 MHz']


def test_missing_lpf_clock_fails():
    with open(LPF) as handle:
        text = handle.read().replace('FREQUENCY NET "clk_sample" 160 MHZ;\n', "")
    assert clock_targets.lpf_errors(text) == ['clk_sample: no FREQUENCY NET "clk_sample" line']


def test_unknown_repeated_and_unparsed_lpf_lines_fail():
    with open(LPF) as handle:
        text = handle.read()
    for extra in ('FREQUENCY NET "clk_extra" 80 MHZ;', 'FREQUENCY PORT "clk_lo" 25;',
                  'PERIOD PORT "clk_lo" 40 NS;', 'FREQUENCY PORT "clk_lo" 25 MHZ;'):
        assert len(clock_targets.lpf_errors(text + extra + "\n")) == 1, extra


def test_pinplan_check_fails_on_a_slowed_generator(tmp_path):
    for name in ("pinplan.py", "clock_targets.py", "concentrator.lpf"):
        shutil.copy(os.path.join(ROOT, "constraints", name), tmp_path / name)
    source = (tmp_path / "pinplan.py").read_text()
    (tmp_path / "pinplan.py").write_text(source.replace('"clk_lo" 25 MHZ', '"clk_lo" 20 MHZ'))
    lpf = (tmp_path / "concentrator.lpf").read_text()
    (tmp_path / "concentrator.lpf").write_text(lpf.replace('"clk_lo" 25 MHZ', '"clk_lo" 20 MHZ'))
    done = subprocess.run([sys.executable, str(tmp_path / "pinplan.py"), "--check"],
                          capture_output=True, text=True, timeout=120)
    assert done.returncode == 1
    assert 'pinplan: clk_lo: FREQUENCY PORT "clk_lo" 20 MHz, the clocks chapter gives 25.00 MHz' in done.stdout


# names and targets

def test_names_of_nextpnr():
    assert clock_targets.canonical("$glbnet$clk_lo$TRELLIS_IO_IN") == "clk_lo"
    assert clock_targets.canonical("master_clk$TRELLIS_IO_IN") == "clk_master"
    assert clock_targets.canonical("rgmii_rxc$TRELLIS_IO_IN") == "clk_rx"
    assert clock_targets.canonical("u_clocks.clk_master_sample") == "clk_master_sample"
    assert clock_targets.canonical("$glbnet$clk_core") == "clk_core"
    assert clock_targets.canonical("clk") is None
    assert clock_targets.canonical("clk", {"clk": "clk_core"}) == "clk_core"


def test_release_log_stand_in_has_every_routed_clock():
    targets = {name: target for name, (_, target) in figures(release_log()).items()}
    assert clock_targets.target_errors(targets, clock_targets.ROUTED) == []


# release_seeds.py

def seed_folders(tmp_path, committed_log):
    folders = []
    for seed in (3, 1, 2, 4):
        folder = tmp_path / ("seed%d" % seed)
        folder.mkdir()
        (folder / "nextpnr.log").write_text(committed_log if seed == 3 else release_log())
        folders.append(folder)
    return folders


def test_release_seeds_passes_on_the_chapter_targets(tmp_path):
    done = run("tools/release_seeds.py", "--release", 3, *seed_folders(tmp_path, release_log()))
    assert done.returncode == 0, done.stderr
    assert "committed seed 3: meets every clock" in done.stdout


def test_release_seeds_fails_on_a_slowed_target(tmp_path):
    done = run("tools/release_seeds.py", "--release", 3, *seed_folders(tmp_path, slowed(release_log())))
    assert done.returncode == 1
    assert ("seed 3: $glbnet$clk_lo$TRELLIS_IO_IN: target 20.00 MHz, the clocks chapter gives 25.00 MHz"
            in done.stderr)
    assert "committed seed 3: misses" in done.stdout


def test_release_seeds_fails_on_a_missing_clock(tmp_path):
    log = without(release_log(), "$glbnet$clk_tx")
    done = run("tools/release_seeds.py", "--release", 3, *seed_folders(tmp_path, log))
    assert done.returncode == 1
    assert "seed 3: clk_tx: no figure in the report" in done.stderr


def test_release_seeds_fails_on_an_unknown_clock(tmp_path):
    log = release_log().replace("'clk_sensor'", "'clk_sensor_mux'")
    done = run("tools/release_seeds.py", "--release", 3, *seed_folders(tmp_path, log))
    assert done.returncode == 1
    assert "seed 3: clk_sensor_mux: not a clock of the clocks chapter" in done.stderr


# timing_report.py and pick_seed.py

def test_timing_report_passes_and_fails_on_a_slowed_target(tmp_path):
    good = write_json(tmp_path / "good.json", report(figures(release_log())))
    assert run("tools/timing_report.py", good).returncode == 0
    log = slowed(release_log(), "'$glbnet$clk_core': 84.79 MHz (PASS at 80.00 MHz)",
                 "'$glbnet$clk_core': 84.79 MHz (PASS at 64.00 MHz)")
    bad = write_json(tmp_path / "bad.json", report(figures(log)))
    done = run("tools/timing_report.py", bad)
    assert done.returncode == 1
    assert "timing_report: $glbnet$clk_core: target 64.00 MHz, the clocks chapter gives 80.00 MHz" in done.stderr


def test_pick_seed_leaves_a_run_with_a_slowed_target(tmp_path):
    runs = []
    for name, log in (("slow", slowed(release_log())), ("right", release_log())):
        folder = tmp_path / name
        folder.mkdir()
        write_json(folder / "report.json", report(figures(log)))
        (folder / "concentrator.bit").write_bytes(b"bitstream of " + name.encode())
        runs.append(folder)
    out = tmp_path / "picked.bit"
    done = run("tools/pick_seed.py", "--out", out, *runs)
    assert done.returncode == 0, done.stderr
    assert out.read_bytes() == b"bitstream of right"
    done = run("tools/pick_seed.py", "--out", out, runs[0])
    assert done.returncode == 1


# out of context

def test_out_of_context_targets(tmp_path):
    network = write_json(tmp_path / "network.json", report(NETWORK_OOC))
    assert run("constraints/clock_targets.py", "--out-of-context", "--expect", "clk_tx", "clk_rx", "clk_core",
               network).returncode == 0

    nominal = dict(NETWORK_OOC, clk_tx=(178.54, 125.00))
    done = run("constraints/clock_targets.py", "--out-of-context", "--expect", "clk_tx", "clk_rx", "clk_core",
               write_json(tmp_path / "nominal.json", report(nominal)))
    assert done.returncode == 1
    assert "clk_tx: target 125.00 MHz, a third above its clock is 167.00 MHz" in done.stdout

    done = run("constraints/clock_targets.py", "--out-of-context", "--expect", "clk_tx", "clk_rx", "clk_core",
               "clk_sensor", network)
    assert done.returncode == 1
    assert "clk_sensor: no figure in the report" in done.stdout


def test_out_of_context_unit_net_names(tmp_path):
    counters = write_json(tmp_path / "counters.json", report({"clk": (120.54, 107.00)}))
    assert run("constraints/clock_targets.py", "--out-of-context", "--net", "clk=clk_core", "--expect", "clk_core",
               counters).returncode == 0
    assert run("constraints/clock_targets.py", "--out-of-context", "--expect", "clk_core",
               counters).returncode == 1


def test_out_of_context_targets_are_a_third_above():
    assert [clock_targets.required(clock, True) for clock in ("clk_lo", "clk_sensor", "clk_sample", "clk_sdram",
                                                               "clk_tx")] == [33.0, 107.0, 213.0, 178.0, 167.0]


def test_log_and_unreadable_reports(tmp_path):
    assert run("constraints/clock_targets.py", "--expect", *clock_targets.ROUTED, RELEASE_LOG).returncode == 0
    empty = write_json(tmp_path / "empty.json", {})
    assert run("constraints/clock_targets.py", empty).returncode == 2
    cut = tmp_path / "cut.log"
    cut.write_text(re.sub(r".*Max frequency.*\n", "", release_log()))
    assert run("constraints/clock_targets.py", cut).returncode == 2
