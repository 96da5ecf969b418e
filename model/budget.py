LOCK_TIMEOUT = 256
VERDICT_CYCLES = 25
OWN_TRIAL_CYCLES = 40
RELEASE_STALL = 8
WRITE_BACK_STALL = 8
IN_FLIGHT_ENTRIES = 8
CLEAN_LINE_CYCLES = 24
SLOT_OVERHEAD = 28
LANE_CHOICES = (2, 3, 4)


def lane_cycles(lanes):
    return -(-64 // lanes) + 1


def admission_bound(lanes):
    fixed = VERDICT_CYCLES + OWN_TRIAL_CYCLES + RELEASE_STALL + WRITE_BACK_STALL
    return (LOCK_TIMEOUT - fixed) // lane_cycles(lanes) + 1


def max_in_flight(lanes):
    return min(admission_bound(lanes), IN_FLIGHT_ENTRIES)


def worst_release(lanes):
    fixed = VERDICT_CYCLES + OWN_TRIAL_CYCLES + RELEASE_STALL + WRITE_BACK_STALL
    return fixed + (max_in_flight(lanes) - 1) * lane_cycles(lanes)


def max_read_latency(lanes):
    return CLEAN_LINE_CYCLES * max_in_flight(lanes) - SLOT_OVERHEAD


def table():
    rows = [("lanes", "T", "bound", "F_max", "worst release", "read latency")]
    for lanes in LANE_CHOICES:
        rows.append((
            lanes,
            lane_cycles(lanes),
            admission_bound(lanes),
            max_in_flight(lanes),
            worst_release(lanes),
            max_read_latency(lanes),
        ))
    return rows


if __name__ == "__main__":
    for row in table():
        print("".join(f"{str(cell):>15}" for cell in row))
