import pytest

from qfmodel.keys import date_key, decimal_key

from util import run, slot, string_slot, truth_of

ONLY_S0 = truth_of(lambda s0, *rest: s0)
NOT_S0 = truth_of(lambda s0, *rest: not s0)


def fields(count, width=1):
    return b",".join(bytes([48 + index % 10]) * width for index in range(count))


# rows and empty rows

def test_rows_projected_in_order():
    result = run(b"a,1\nb,2\nc,3\n", project=(1,))
    assert result.error == 0
    assert result.rows == [b"1\n", b"2\n", b"3\n"]
    assert result.rows_seen == 3


def test_final_unterminated_row():
    assert run(b"a\nb", project=(0,)).rows == [b"a\n", b"b\n"]


def test_no_final_row_after_last_terminator():
    result = run(b"a\n", project=(0,))
    assert result.rows == [b"a\n"]
    assert result.rows_seen == 1


def test_empty_task():
    result = run(b"", project=(0,))
    assert result.rows == []
    assert result.rows_seen == 0
    assert result.error == 0


def test_empty_rows_are_rows():
    result = run(b"a\n\n\nb\n", project=(0,))
    assert result.rows == [b"a\n", b"\n", b"\n", b"b\n"]
    assert result.rows_seen == 4


def test_empty_row_at_start():
    assert run(b"\na\n", project=(0,)).rows == [b"\n", b"a\n"]


def test_empty_row_projects_missing_fields_empty():
    assert run(b"\n", project=(0, 1, 3)).rows == [b",,\n"]


def test_empty_row_field0_is_empty_string():
    result = run(b"x\n\n", slots=[string_slot(0, "==", b"")], truth=ONLY_S0)
    assert result.rows == [b"\n"]


def test_empty_row_other_fields_are_null():
    # a missing field gives 0 for every op, != included
    result = run(b"\n", slots=[string_slot(1, "!=", b"z")], truth=ONLY_S0)
    assert result.rows == []
    result = run(b"\n", slots=[string_slot(1, "!=", b"z")], truth=NOT_S0)
    assert result.rows == [b"\n"]


def test_empty_row_decimal_is_null_not_malformed():
    key = decimal_key(b"0", 0)
    for op in ("==", "!=", "<", ">", "<=", ">="):
        result = run(b"\n", slots=[slot(0, op, "decimal", key=key)], truth=ONLY_S0)
        assert result.error == 0
        assert result.rows == []


def test_empty_field_is_null_for_date():
    result = run(b"a,\n", slots=[slot(1, "!=", "date", key=date_key(b"2020-01-01"))],
                 truth=ONLY_S0)
    assert result.error == 0
    assert result.rows == []


def test_empty_field_is_empty_string():
    result = run(b"a,\n", slots=[string_slot(1, "<", b"a")], truth=ONLY_S0)
    assert result.rows == [b"a\n"]


# projection

def test_projection_ascending_columns():
    assert run(b"1,2,3\n", project=(2, 0)).rows == [b"1,3\n"]


def test_projection_empty_mask_is_terminator():
    assert run(b"1,2\n3\n", project=()).rows == [b"\n", b"\n"]


def test_projection_missing_field_empty():
    assert run(b"1,2\n", project=(0, 2, 5)).rows == [b"1,,\n"]


def test_projection_keeps_quotes():
    result = run(b'"a,b",c\n', project=(0, 1), quoting=True)
    assert result.rows == [b'"a,b",c\n']


def test_projection_field_63():
    data = fields(64) + b"\n"
    assert run(data, project=(63,)).rows == [b"3\n"]


def test_other_separator_and_terminator():
    result = run(b"a|b;c|d;", project=(1,), separator=b"|", terminator=b";")
    assert result.rows == [b"b;", b"d;"]


def test_one_byte_fields():
    data = b"".join(bytes([48 + row % 10]) + b"," + bytes([65 + row % 26]) + b"\n"
                    for row in range(50))
    result = run(data, project=(1,))
    assert result.rows == [bytes([65 + row % 26]) + b"\n" for row in range(50)]


def test_single_byte_rows_match():
    result = run(b"1\n2\n1\n", slots=[string_slot(0, "==", b"1")], truth=ONLY_S0)
    assert result.rows == [b"1\n", b"1\n"]


# truth table

def test_unused_slots_read_zero():
    # slots 1..7 are off, so only vectors 0 and 1 can be selected
    slots = [string_slot(0, "==", b"x")]
    assert run(b"x\ny\n", slots=slots, truth=truth_of(lambda s0, s1, *rest: s1)).rows == []
    assert run(b"x\ny\n", slots=slots,
               truth=truth_of(lambda s0, s1, *rest: not s1)).rows == [b"x\n", b"y\n"]
    assert run(b"x\ny\n", slots=slots, truth=1 << 1).rows == [b"x\n"]
    assert run(b"x\ny\n", slots=slots, truth=1 << 0).rows == [b"y\n"]


def test_off_slot_between_used_slots():
    slots = [string_slot(0, "==", b"a"), slot(0, "off", "string"), string_slot(1, "==", b"b")]
    truth = truth_of(lambda s0, s1, s2, *rest: s0 and s2 and not s1)
    result = run(b"a,b\na,c\nx,b\n", slots=slots, truth=truth)
    assert result.rows == [b"a\n"]


def test_truth_table_all_vectors():
    slots = [string_slot(column, "==", b"1") for column in range(8)]
    data = b"".join(b",".join(b"1" if (vector >> bit) & 1 else b"0" for bit in range(8)) + b"\n"
                    for vector in range(256))
    truth = 0
    for vector in range(256):
        if bin(vector).count("1") % 3 == 1:
            truth |= 1 << vector
    result = run(data, slots=slots, truth=truth, project=())
    assert len(result.rows) == sum(1 for vector in range(256) if bin(vector).count("1") % 3 == 1)


def test_truth_table_picks_exact_vector():
    slots = [string_slot(column, "==", b"1") for column in range(8)]
    data = b"".join(b",".join(b"1" if (vector >> bit) & 1 else b"0" for bit in range(8)) + b"\n"
                    for vector in range(256))
    result = run(data, slots=slots, truth=1 << 0xA5, project=(0, 1, 2, 3, 4, 5, 6, 7))
    assert result.rows == [b"1,0,1,0,0,1,0,1\n"]


# quotes

def test_quoted_field_holds_separator_and_terminator():
    result = run(b'"a,\nb",c\nd,e\n', project=(1,), quoting=True)
    assert result.rows == [b"c\n", b"e\n"]


def test_doubled_quote_is_literal():
    result = run(b'"a""b"\n', slots=[string_slot(0, "==", b'a"b')], truth=ONLY_S0,
                 quoting=True)
    assert result.rows == [b'"a""b"\n']


def test_quoted_value_compared_without_quotes():
    result = run(b'"abc"\n', slots=[string_slot(0, "==", b"abc")], truth=ONLY_S0,
                 quoting=True)
    assert result.rows == [b'"abc"\n']


def test_empty_quoted_field_is_empty_string():
    result = run(b'"",x\n', slots=[string_slot(0, "==", b"")], truth=ONLY_S0, quoting=True)
    assert result.rows == [b'""\n']


def test_only_doubled_quote_inside():
    result = run(b'""""\n', slots=[string_slot(0, "==", b'"')], truth=ONLY_S0, quoting=True)
    assert result.rows == [b'""""\n']


@pytest.mark.parametrize("shift", range(8))
def test_quotes_across_word_boundaries(shift):
    # the doubled quote, the closing quote and the separator fall on every byte lane
    row = b"x" * shift + b',"p""q",' + b"y" * (7 - shift) + b"\n"
    result = run(row * 3, project=(1,), slots=[string_slot(1, "==", b'p"q')], truth=ONLY_S0,
                 quoting=True)
    assert result.error == 0
    assert result.rows == [b'"p""q"\n'] * 3


@pytest.mark.parametrize("shift", range(4))
def test_quoted_terminator_across_word_boundaries(shift):
    row = b"z" * shift + b',"\n\n",' + b"w\n"
    result = run(row + b"end\n", project=(2,), quoting=True)
    assert result.rows == [b"w\n", b"\n"]


def test_quote_is_data_when_quoting_disabled():
    result = run(b'a"b,"c\n', project=(0, 1), quoting=False)
    assert result.error == 0
    assert result.rows == [b'a"b,"c\n']


def test_quote_in_unquoted_field_error_1():
    result = run(b"a\nb\"c\nd\n", project=(0,), quoting=True)
    assert result.error == 1
    assert result.rows == [b"a\n"]


def test_byte_after_closing_quote_error_2():
    result = run(b'a\n"b"c\nd\n', project=(0,), quoting=True)
    assert result.error == 2
    assert result.rows == [b"a\n"]


def test_end_inside_quotes_error_3():
    result = run(b'a\n"b,c\n', project=(0,), quoting=True)
    assert result.error == 3
    assert result.rows == [b"a\n"]


def test_closing_quote_at_end_of_data():
    result = run(b'a\n"b"', project=(0,), quoting=True)
    assert result.error == 0
    assert result.rows == [b"a\n", b'"b"\n']


def test_quote_after_separator_starts_quoted_field():
    result = run(b'a,"b,c"\n', project=(1,), quoting=True)
    assert result.rows == [b'"b,c"\n']


# row length

def test_largest_row():
    row = b"r" * 1023 + b"\n"
    result = run(b"a\n" + row + b"b\n", project=(0,))
    assert result.error == 0
    assert result.rows == [b"a\n", row, b"b\n"]


def test_row_one_byte_too_long():
    row = b"r" * 1024 + b"\n"
    result = run(b"a\n" + row + b"b\n", project=(0,))
    assert result.error == 4
    assert result.rows == [b"a\n"]


def test_largest_final_unterminated_row():
    result = run(b"a\n" + b"r" * 1023, project=(0,))
    assert result.error == 0
    assert result.rows == [b"a\n", b"r" * 1023 + b"\n"]


def test_final_unterminated_row_one_byte_too_long():
    result = run(b"a\n" + b"r" * 1024, project=(0,))
    assert result.error == 4
    assert result.rows == [b"a\n"]


def test_largest_row_of_many_fields():
    row = fields(64, width=15) + b"\n"
    assert len(row) == 1024
    result = run(row, project=(63,))
    assert result.error == 0


def test_quoted_row_longer_than_limit():
    row = b'"' + b"q" * 1030 + b'"\n'
    result = run(b"a\n" + row, project=(0,), quoting=True)
    assert result.error == 4
    assert result.rows == [b"a\n"]


# field count

def test_64_fields():
    result = run(fields(64) + b"\n", project=(0, 63))
    assert result.error == 0
    assert result.rows == [b"0,3\n"]


def test_65_fields_error_5():
    result = run(b"a\n" + fields(65) + b"\nb\n", project=(0,))
    assert result.error == 5
    assert result.rows == [b"a\n"]


def test_64_fields_last_empty():
    result = run(fields(63) + b",\n", project=(63,))
    assert result.error == 0
    assert result.rows == [b"\n"]


def test_65_fields_last_empty_error_5():
    result = run(fields(64) + b",\n", project=(0,))
    assert result.error == 5


def test_quoted_separators_do_not_count_as_fields():
    row = fields(63) + b',"' + b"," * 10 + b'"\n'
    result = run(row, project=(63,), quoting=True)
    assert result.error == 0
    assert result.rows == [b'"' + b"," * 10 + b'"\n']


# key errors only on referenced fields

def test_decimal_error_6_on_referenced_field():
    key = decimal_key(b"1", 0)
    result = run(b"1,1\n2,1x\n3,4\n", slots=[slot(1, "==", "decimal", key=key)], truth=ONLY_S0)
    assert result.error == 6
    assert result.rows == [b"1\n"]
    assert result.rows_seen == 1


def test_decimal_error_7():
    key = decimal_key(b"1", 0)
    result = run(b"1\n1.5\n", slots=[slot(0, "==", "decimal", key=key)], truth=ONLY_S0)
    assert result.error == 7
    assert result.rows == [b"1\n"]


def test_quoted_decimal_error_6():
    key = decimal_key(b"12", 0)
    result = run(b'12\n"12"\n', slots=[slot(0, "==", "decimal", key=key)], truth=ONLY_S0,
                 quoting=True)
    assert result.error == 6
    assert result.rows == [b"12\n"]


def test_date_error_8():
    key = date_key(b"2024-02-29")
    result = run(b"2024-02-29\n2023-02-29\n", slots=[slot(0, "==", "date", key=key)],
                 truth=ONLY_S0)
    assert result.error == 8
    assert result.rows == [b"2024-02-29\n"]


def test_unreferenced_field_not_checked():
    key = decimal_key(b"1", 0)
    result = run(b"1,x\n", slots=[slot(0, "==", "decimal", key=key)], truth=ONLY_S0)
    assert result.error == 0
    assert result.rows == [b"1\n"]


def test_off_slot_does_not_check():
    result = run(b"x\n", slots=[slot(0, "off", "decimal")], project=(0,))
    assert result.error == 0
    assert result.rows == [b"x\n"]


def test_string_slot_does_not_check_decimal_shape():
    result = run(b"1x\n", slots=[string_slot(0, "==", b"1x")], truth=ONLY_S0)
    assert result.error == 0
    assert result.rows == [b"1x\n"]


def test_missing_decimal_field_is_null():
    key = decimal_key(b"1", 0)
    result = run(b"1\n", slots=[slot(3, "!=", "decimal", key=key)], truth=NOT_S0)
    assert result.error == 0
    assert result.rows == [b"1\n"]


def test_rows_after_error_dropped_even_if_good():
    result = run(b"a\nb\"\n" + b"c\n" * 10, project=(0,), quoting=True)
    assert result.error == 1
    assert result.rows == [b"a\n"]


def test_error_in_first_row():
    result = run(b'x"\nb\n', project=(0,), quoting=True)
    assert result.error == 1
    assert result.rows == []
    assert result.rows_seen == 0
