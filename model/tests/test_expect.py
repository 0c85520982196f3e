"""Case expectations on the per-slot reasons."""

from model.expect import expectation_failures


def test_all_from_slot():
    clean = [0] * 16
    reasons = {slot: clean for slot in (0, 1, 3, 4, 5)}
    assert expectation_failures({"all_from_slot": 3}, reasons, 6) == []
    failures = expectation_failures({"all_from_slot": 1}, reasons, 6)
    assert len(failures) == 1 and "[2]" in failures[0]
