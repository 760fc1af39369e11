"""Merge events of one far end, and the loop's frequency words for them from the reference model"""

import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import cem_model as model  # noqa: E402

E1_PERIOD = 31250

# one E1 packet period of 250 us at 125 MHz is 31,250 cycles
CYCLES_PER_US = 125


def word_of(ppm, period=E1_PERIOD):
    """Frequency word of a far end ppm fast: its packets come that much sooner"""
    return round(-ppm * 1e-6 * period * 65536)


def ppm_of(word, period=E1_PERIOD):
    return -model.signed32(word) / 65536 / period * 1e6


def far_end(count, ppm, variation, period=E1_PERIOD, seed=1, step_at=None, step=0, first=1000, outliers=None):
    """(seq, stamp) of consecutive packets, each delayed uniformly by up to +/-variation cycles

    outliers maps a packet's index to extra cycles of delay for that packet alone.
    """
    generator = random.Random(seed)
    spacing = period * (1 - ppm * 1e-6)
    outliers = outliers or {}
    events = []
    for index in range(count):
        arrival = first + index * spacing + generator.uniform(-variation, variation)
        if step_at is not None and index >= step_at:
            arrival += step
        arrival += outliers.get(index, 0)
        events.append((index & 0xFFFF, int(round(arrival)) & model.MASK32))
    return events


def kept(events, keep):
    """The events whose packet index passes keep, with those indices, as the loop sees a thinned stream"""
    indices = [index for index in range(len(events)) if keep(index)]
    return [events[index] for index in indices], indices


def two_path(count, ppm, variation, delays, fail, back, extra, period=E1_PERIOD, seed=1, first=1000):
    """(seq, stamp, path) of the first copy of each number, path A failing for the numbers in range(fail, back)
    and returning with extra cycles of delay; each copy delayed uniformly by up to +/-variation cycles"""
    generator = random.Random(seed)
    spacing = period * (1 - ppm * 1e-6)
    events = []
    for index in range(count):
        sent = first + index * spacing
        a = sent + delays[0] + (extra if index >= back else 0) + generator.uniform(-variation, variation)
        b = sent + delays[1] + generator.uniform(-variation, variation)
        if fail <= index < back or b < a:
            events.append((index & 0xFFFF, int(round(b)) & model.MASK32, model.B))
        else:
            events.append((index & 0xFFFF, int(round(a)) & model.MASK32, model.A))
    return events


def follow(events, gain=model.LOOP_GAIN_RESET, period=E1_PERIOD, start_word=0, tag=0, gains=None):
    """Run the events through the model's loop: the word after each event, and whether it sent one

    An event is (seq, stamp) on path A, or (seq, stamp, path). gains maps an event's index to the
    LOOP_GAIN value that the loop uses from that event on.
    """
    block = model.Block()
    block.control = 0x7
    block.loop_gain = gain
    block.e1_period = period
    block.loop_words[4 * tag + 2] = start_word & model.MASK32
    gains = gains or {}
    words = []
    for index, event in enumerate(events):
        if index in gains:
            block.loop_gain = gains[index]
        seq, stamp = event[:2]
        path = event[2] if len(event) > 2 else model.A
        sent = len(block.updates)
        block.loop_event(tag, path, seq, stamp, index == 0)
        words.append((block.loop_words[4 * tag + 2], len(block.updates) > sent))
    return words, block
