"""Optional expectations of a case, checked on the model and on the capture."""

CLOCK = 7


def expectation_failures(expect, reasons_by_slot, slots):
    """Messages for every expectation that the given per-slot reasons break."""
    failures = []
    for entry in expect.get("reasons", []):
        reasons = reasons_by_slot.get(entry["slot"])
        if reasons is None:
            failures.append(f"expect reasons: no event for slot {entry['slot']}")
        elif reasons[entry["chip"]] != entry["reason"]:
            failures.append(f"expect reasons: slot {entry['slot']} chip {entry['chip']} has reason "
                            f"{reasons[entry['chip']]}, expected {entry['reason']}")
    for entry in expect.get("first_good", []):
        found = next((slot for slot in sorted(reasons_by_slot)
                      if slot > entry["after_slot"] and reasons_by_slot[slot][entry["chip"]] == 0), None)
        if "slot" in entry and found != entry["slot"]:
            failures.append(f"expect first_good: chip {entry['chip']} after slot {entry['after_slot']} first "
                            f"good in slot {found}, expected {entry['slot']}")
        if "by_slot" in entry and (found is None or found > entry["by_slot"]):
            failures.append(f"expect first_good: chip {entry['chip']} after slot {entry['after_slot']} first "
                            f"good in slot {found}, expected by {entry['by_slot']}")
    for chip in expect.get("clean_chips", []):
        bad = [slot for slot, reasons in sorted(reasons_by_slot.items())
               if slot < slots and reasons[chip] not in (0, CLOCK)]
        if bad:
            failures.append(f"expect clean_chips: chip {chip} has a placeholder in slots {bad[:8]}")
    if "all_from_slot" in expect:
        missing = [slot for slot in range(expect["all_from_slot"], slots) if slot not in reasons_by_slot]
        if missing:
            failures.append(f"expect all_from_slot: slots {missing[:8]} never arrived")
    if "events" in expect:
        count = sum(1 for slot in reasons_by_slot if slot < slots)
        if count != expect["events"]:
            failures.append(f"expect events: {count} events, expected {expect['events']}")
    return failures
