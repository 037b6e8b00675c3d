import pytest

from matcher import ADDR_DEAD, U_START, empty_word, hit_word, slot, table_address, table_entry
from top import ADDR_CTRL, TopModel, partition_address


def closed_ticks(order, first):
    model = TopModel()
    closes = []
    close = model.close

    def record(t):
        closes.append(t)
        close(t)

    model.close = record
    model.receive(2, empty_word(0x1000))
    model.apb_write(ADDR_CTRL, 0x3)
    for stream in order:
        for t in range(first[stream], 0x1018):
            model.receive(stream, empty_word(t))
        model.merge()
    return closes


# streams 0 and 1 share join tick 0x1001, stream 0 joins at 0x1015 and stream 1 at 0x1003
@pytest.mark.parametrize("order", [(0, 1), (1, 0)])
def test_merger_starts_at_earliest_join(order):
    assert closed_ticks(order, {0: 0x1015, 1: 0x1003}) == list(range(0x1003, 0x1018))


# U channel 5 crosses collection wire 10 of face 0 with V channel 12 dead, so the U hit gives one candidate
def crossing_tick(model, t):
    model.receive(0, hit_word(t, 10, charge=100))
    model.receive(0, hit_word(t, U_START + 5, charge=100, last=True))
    model.merge()


def test_history_keeps_one_tick_number_per_period():
    model = TopModel()
    entry = table_entry([slot(0, 10, 10)])
    model.apb_write(partition_address(0, table_address(0, 5, 0)), entry & 0xFFFFFFFF)
    model.apb_write(partition_address(0, table_address(0, 5, 1)), entry >> 32)
    model.apb_write(partition_address(0, ADDR_DEAD + 14), 1 << 4)
    model.apb_write(ADDR_CTRL, 0x1)
    crossing_tick(model, 0x0100)
    for t in (0x0100 + 32767, 0x00FE):
        model.receive(0, empty_word(t & 0xFFFF))
    crossing_tick(model, 0x0100)
    assert model.written == 2
    assert model.all_of_tick(0x0100) == model.records[-1:]
