"""The mask and histogram cases against a stand-in capture that the model itself predicts."""

import contextlib
import io
import json
import os
import struct

import pytest

from model import check, gen
from model.config import CaseError, load_case, normalize_case
from model.event import parse_event
from model.net import parse_fragment, parse_frame, with_fcs
from model.regs import HEADER, OPERATION
from model.run import simulate

from .bench import perfect_capture, write_frames

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")
FILTER_CASES = ("mask_pixels", "mask_commit", "mask_worst", "histogram", "filter_resets", "filter_master_loss",
                "hist_clears")


def case_path(name):
    return os.path.join(CASES, name + ".json")


def harness_log(case, ring_wait=100):
    """The lines of the testbench's log that the case's claims read."""
    lines = []
    claims = list(case.get("monitor", [])) + [entry["lands"] for entry in case["registers"] if "lands" in entry]
    for claim in claims:
        cycle = claim.get("presented", claim.get("presented_max", 1))
        lines.append(f"reset_monitor {claim['port']} release {claim['release']} at 0 ps: presented in cycle "
                     f"{cycle}, ready in cycle 1, first transfer in cycle {cycle}")
    lines.append(f"decoder rings: largest wait {ring_wait} cycles of 256, lane 0")
    return "\n".join(lines) + "\n"


def run_check(name, out):
    text = io.StringIO()
    with contextlib.redirect_stdout(text):
        status = check.main([case_path(name), str(out)])
    return status, text.getvalue()


def generate(name, out):
    with contextlib.redirect_stdout(io.StringIO()):
        assert gen.main([case_path(name), str(out)]) == 0
    case = load_case(case_path(name))
    result = simulate(case)
    frames, replies = perfect_capture(result)
    (out / "harness.log").write_text(harness_log(case))
    return name, out, case, result, frames, replies


@pytest.fixture(scope="module", params=FILTER_CASES)
def generated(request, tmp_path_factory):
    return generate(request.param, tmp_path_factory.mktemp(request.param))


@pytest.fixture(scope="module")
def pixels_case(tmp_path_factory):
    return generate("mask_pixels", tmp_path_factory.mktemp("damage"))


def capture(out, frames, replies):
    write_frames(out / "capture.bin", frames + replies)
    write_frames(out / "replies.bin", replies)


# The stand-in capture has no events of the slots after the run's last one, so the counter snapshot's
# datagram count and its sums do not close on it.
STAND_IN_GAPS = ("FAIL counter snapshot: global 2 ", "FAIL counter totals:")


def test_model_agrees_with_itself(generated):
    name, out, _, _, frames, replies = generated
    capture(out, frames, replies)
    _, text = run_check(name, out)
    failures = [line for line in text.splitlines() if line.startswith("FAIL")]
    assert all(line.startswith(STAND_IN_GAPS) for line in failures), "\n".join(failures[:20])
    assert " passed, " in text.splitlines()[-1]


def test_a_wrong_removed_count_fails(pixels_case):
    name, out, _, result, frames, replies = pixels_case
    # bit 16 of block 0's header word, the removed count, in the first compared event
    slot = min(result.events)
    damaged = []
    for time_ps, frame in frames:
        fragment = parse_fragment(parse_frame(frame)["payload"])
        if fragment["slot"] == slot and fragment["offset"] == 0:
            body = bytearray(frame[:-4])
            body[42 + 16 + 16 + 2] ^= 1
            frame = with_fcs(bytes(body))
        damaged.append((time_ps, frame))
    capture(out, damaged, replies)
    status, text = run_check(name, out)
    assert status != 0 and "event content" in text


def test_a_wrong_register_answer_fails(pixels_case):
    name, out, case, result, frames, replies = pixels_case
    # flip bit 0 of the data of the first exactly predicted filter read in its reply
    targets = [(number, index) for number, request in enumerate(r for r in result.requests if r.reply_frame)
               for index, op in enumerate(request.reply.operations)
               if op.check in ("histogram bin", "chip register", "mask window") and op.allowed is None
               and op.low is None and op.data_mask == 0xFFFFFFFF and op.in_reset is False]
    number, index = targets[0]
    time_ps, frame = replies[number]
    body = bytearray(frame[:-4])
    body[42 + 12 + 8 * index + 4] ^= 1
    replies = list(replies)
    replies[number] = (time_ps, with_fcs(bytes(body)))
    capture(out, frames, replies)
    status, text = run_check(name, out)
    assert status != 0


def test_expected_data_is_checked_on_the_reply_alone(tmp_path):
    _, _, case, _, _, replies = generate("hist_clears", tmp_path)
    entry = next(entry for entry in case["registers"] if "expect_data" in entry)
    index = entry["expect_data"][1][0]
    parsed = [(time_ps, frame, parse_frame(frame)) for time_ps, frame in replies]
    report = check.Report()
    check.check_expected_data(report, case, parsed)
    assert (report.passed, report.failed) == (1 + 2 * len(entry["expect_data"]), 0)

    # a bin that reads 29 fails, although the model is not asked
    damaged = []
    for time_ps, frame, fields in parsed:
        payload = fields["payload"]
        if fields["kind"] == "udp" and HEADER.unpack_from(payload)[3:] == (entry["session"], entry["sequence"]):
            body = bytearray(frame[:-4])
            struct.pack_into("<I", body, 42 + HEADER.size + OPERATION.size * index + 4, 29)
            frame = with_fcs(bytes(body))
        damaged.append((time_ps, frame, parse_frame(frame)))
    report = check.Report()
    with contextlib.redirect_stdout(io.StringIO()) as text:
        check.check_expected_data(report, case, damaged)
    assert report.failed == 1 and f"operation {index} " in text.getvalue()


def test_action_with_a_run_clear_that_cuts_a_frame_with_hits_is_refused():
    with open(case_path("hist_clears")) as handle:
        raw = json.load(handle)
    # chip 15's full frame of slot 5 is still arriving when RUN is cleared
    raw["chips"][15].update(occupancy=1.0, length="full")
    raw["registers"][1]["at_ns"] = 72000
    with pytest.raises(CaseError, match=r"cuts a frame with hits \(chips \[15\]\)"):
        simulate(normalize_case(raw))


@pytest.mark.parametrize("line, counts", [("decoder rings: largest wait 255 cycles of 256, lane 3", (2, 1)),
                                          ("decoder rings: largest wait 256 cycles of 256, lane 3", (1, 2)),
                                          ("decoder rings: lane 3", (0, 2)), ("", (0, 2))])
def test_ring_wait_is_checked(tmp_path, line, counts):
    log = tmp_path / "harness.log"
    log.write_text(line + "\n")
    report = check.Report()
    with contextlib.redirect_stdout(io.StringIO()):
        check.check_ring_wait(report, 256, log)
        check.check_ring_wait(report, 256, tmp_path / "missing.log")
    # the second call, on a log that is not there, fails every time
    assert (report.passed, report.failed) == counts


def test_release_one_cases_carry_no_removed_pixels():
    for name in ("basic", "faults", "master_loss"):
        result = simulate(load_case(case_path(name)))
        for _, words in result.expected():
            assert all(block["removed"] == 0 for block in parse_event(words)["blocks"])
