import pytest

from matcher import empty_word
from top import ADDR_CTRL, TopModel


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

