#!/usr/bin/env python3
# ============================================================================
# replay_chain.py     Full-size training engine cycle model
# ============================================================================

R        = 224
DEPTH    = 256
MARGIN   = 16
DRAIN    = 11
LOAD     = 3
STEP     = 486
MODULUS  = 625


def run(bursts):
    # bursts are (S, P, N, W + L), results map each to "full", "dropped" or
    # the words of a first pass that was cut
    queue    = list(bursts)
    contexts = []
    results  = {}
    engine   = "IDLE"
    phase    = 0
    w        = 0
    cycle    = 0

    while queue or engine != "IDLE" or contexts:
        phase += STEP
        strobe = phase >= MODULUS
        if strobe:
            phase -= MODULUS
        issued = False

        # Output job
        if strobe and contexts:
            first, last = contexts[0]
            if first <= w - R <= last:
                issued = True
                if w - R == last:
                    contexts.pop(0)

        # Training engine
        if engine == "IDLE":
            if queue:
                start, preamble = queue[0][0], queue[0][1]
                age = w - start
                if 0 < age and (age > DEPTH - 1 or w >= start + preamble + R - MARGIN):
                    results[queue.pop(0)] = "dropped"
                elif age > 0:
                    # The last burst's write-back is served in the first
                    # IDLE cycle, so the read never waits for the port
                    burst  = queue.pop(0)
                    engine = "LOAD"
                    count  = LOAD

        elif engine == "LOAD":
            count -= 1
            if count == 0:
                engine  = "TRAIN"
                pointer = burst[0]
                passes  = 1

        elif engine == "TRAIN":
            start, preamble, total, tail = burst
            finished = False
            if w >= start + preamble + R - MARGIN or w - pointer > DEPTH - 1:
                finished = True
                if passes == 1:
                    results[burst] = pointer - start
            elif passes >= 2 and queue and w > queue[0][0]:
                finished = True
            if finished:
                results.setdefault(burst, "full")
                engine = "DRAIN"
                count  = DRAIN
            elif not issued and (passes >= 2 or w > pointer):
                if pointer - start + 1 < preamble:
                    pointer += 1
                elif passes < total:
                    passes += 1
                    pointer = start
                else:
                    results[burst] = "full"
                    engine = "DRAIN"
                    count  = DRAIN

        elif engine == "DRAIN":
            count -= 1
            if count == 0:
                start, preamble, total, tail = burst
                contexts.append((start + preamble, start + preamble + tail))
                engine = "IDLE"

        if strobe:
            w += 1
        cycle += 1

    return results


def first_cut(preamble, tail, gap, passes, lead, count=400):
    start  = 10
    bursts = []
    if lead:
        bursts.append((start, 32, 1, 2000))
        start += 32 + 2000 + 1
    run_start = len(bursts)
    for index in range(count):
        bursts.append((start, preamble, passes, tail))
        start += preamble + tail + gap
    results = run(bursts)
    for index in range(run_start, len(bursts)):
        if results[bursts[index]] != "full":
            return index - run_start + 1
    return None


# ============================================================================
# Runs of equal bursts
# ============================================================================

CASES = [(32, 2, 1, 1), (32, 4, 1, 1), (32, 5, 1, 1), (40, 2, 1, 1),
         (48, 2, 1, 1), (32, 5, 1, 2)]

if __name__ == "__main__":
    print(f"{'P':>4} {'W+L':>4} {'gap':>4} {'N':>3} {'spacing':>8} {'after idle':>11} {'after long':>11}")
    for preamble, tail, gap, passes in CASES:
        idle = first_cut(preamble, tail, gap, passes, False)
        busy = first_cut(preamble, tail, gap, passes, True)
        print(f"{preamble:>4} {tail:>4} {gap:>4} {passes:>3} {preamble + tail + gap:>8} "
              f"{str(idle or 'none'):>11} {str(busy or 'none'):>11}")
