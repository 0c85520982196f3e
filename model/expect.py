"""Optional expectations of a case, checked on the model and on the capture."""

from .event import parse_event

CLOCK = 7
CLOCK_SWITCH_FLAG = 0x4


def block_words(events):
    """{slot: data word count N of each chip's block} of {slot: event words}."""
    return {slot: [block["words"] for block in parse_event(words)["blocks"]] for slot, words in events.items()}


def expectation_failures(expect, reasons_by_slot, slots, words_by_slot=None):
    """Messages for every expectation that the given per-slot reasons and block word counts break."""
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
    if "data_blocks" in expect:
        entry = expect["data_blocks"]
        if words_by_slot is None:
            failures.append("expect data_blocks: no block word counts to check")
        else:
            for slot, reasons in sorted(reasons_by_slot.items()):
                if slot >= slots:
                    continue
                for chip in entry["chips"]:
                    words = words_by_slot[slot][chip]
                    if reasons[chip] != 0 or words != entry["words"]:
                        failures.append(f"expect data_blocks: slot {slot} chip {chip} has reason {reasons[chip]} "
                                        f"with {words} words, expected reason 0 with {entry['words']}")
    if "events" in expect:
        count = sum(1 for slot in reasons_by_slot if slot < slots)
        if count != expect["events"]:
            failures.append(f"expect events: {count} events, expected {expect['events']}")
    return failures


def block_data(words, block, position):
    """Data words of the block whose header is words[position]."""
    lines = words[position + 2:position + 2 + block["lines"]]
    data = [line >> (16 * index) & 0xFFFF for line in lines for index in range(4)]
    return data[:block["words"]]


def sent_or_switch_failures(expect, events_by_slot, sent, slots):
    """Messages for every block of the slots listed in expect sent_or_switch that is neither a reason 7
    placeholder with clock_switch nor a reason 0 block with exactly the data words that its chip sent for
    the slot. sent[chip] maps a slot to those words (None where the chip sent no frame)."""
    failures = []
    for slot in expect.get("sent_or_switch", []):
        if slot >= slots:
            continue
        words = events_by_slot.get(slot)
        if words is None:
            failures.append(f"expect sent_or_switch: no event for slot {slot}")
            continue
        try:
            blocks = parse_event(words)["blocks"]
        except ValueError as error:
            failures.append(f"expect sent_or_switch: slot {slot} event does not parse: {error}")
            continue
        position = 2
        for block in blocks:
            chip = block["chip"]
            if block["reason"] == CLOCK:
                if not block["flags"] & CLOCK_SWITCH_FLAG:
                    failures.append(f"expect sent_or_switch: slot {slot} chip {chip} reason 7 without "
                                    f"clock_switch (flags {block['flags']:#x})")
            elif block["reason"] != 0:
                failures.append(f"expect sent_or_switch: slot {slot} chip {chip} has reason {block['reason']}")
            else:
                data = block_data(words, block, position)
                frame = sent[chip].get(slot)
                if frame is None or data != frame:
                    first = next((index for index, (got, want) in enumerate(zip(data, frame or []))
                                  if got != want), min(len(data), len(frame or [])))
                    failures.append(f"expect sent_or_switch: slot {slot} chip {chip} reason 0 block of "
                                    f"{len(data)} words differs from the {len(frame or [])} words sent, "
                                    f"first at word {first}")
            position += 2 + block["lines"]
    return failures


def sent_data(streams, slot_cycles):
    """{slot: data words} of every chip's frames, by the slot of each header."""
    sent = []
    for stream in streams:
        frames = {}
        for frame in stream.frames:
            frames[frame.start // slot_cycles] = list(frame.data)
        sent.append(frames)
    return sent
