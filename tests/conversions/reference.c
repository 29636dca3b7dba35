/* Reference text of numeric fields */

#include <math.h>
#include <stdio.h>
#include <string.h>
#include "reference.h"

#define DATE_FIRST (-719528)
#define DATE_LAST  2932896

/* Write an unsigned value in decimal, at least min_digits long */
static int write_unsigned(uint64_t magnitude, int min_digits, char *text)
{
  char reversed[24];
  int count = 0;
  int i;

  do {
    reversed[count++] = (char)('0' + magnitude % 10);
    magnitude /= 10;
  } while (magnitude != 0);
  while (count < min_digits)
    reversed[count++] = '0';
  for (i = 0; i < count; i++)
    text[i] = reversed[count - 1 - i];
  return count;
}

static int write_int32(int32_t value, char *text)
{
  int length = 0;
  uint64_t magnitude = value < 0 ? (uint64_t)(-(int64_t)value) : (uint64_t)value;

  if (value < 0)
    text[length++] = '-';
  length += write_unsigned(magnitude, 1, text + length);
  text[length] = '\0';
  return length;
}

static int write_decimal(int32_t value, int scale, char *text)
{
  char digits[24];
  int length = 0;
  int count;
  int integer_digits;
  uint64_t magnitude = value < 0 ? (uint64_t)(-(int64_t)value) : (uint64_t)value;

  if (value < 0)
    text[length++] = '-';
  count = write_unsigned(magnitude, scale + 1, digits);
  integer_digits = count - scale;
  memcpy(text + length, digits, (size_t)integer_digits);
  length += integer_digits;
  if (scale > 0) {
    text[length++] = '.';
    memcpy(text + length, digits + integer_digits, (size_t)scale);
    length += scale;
  }
  text[length] = '\0';
  return length;
}

/* Split a day count into a proleptic Gregorian date (civil-from-days) */
static int write_date(int32_t days, char *text)
{
  int64_t z = (int64_t)days + 719468;
  int64_t era = (z >= 0 ? z : z - 146096) / 146097;
  int64_t day_of_era = z - era * 146097;
  int64_t year_of_era = (day_of_era - day_of_era / 1460 + day_of_era / 36524 - day_of_era / 146096) / 365;
  int64_t day_of_year = day_of_era - (365 * year_of_era + year_of_era / 4 - year_of_era / 100);
  int64_t month_index = (5 * day_of_year + 2) / 153;
  int day = (int)(day_of_year - (153 * month_index + 2) / 5 + 1);
  int month = (int)(month_index < 10 ? month_index + 3 : month_index - 9);
  int year = (int)(year_of_era + era * 400 + (month <= 2));
  int length = 0;

  length += write_unsigned((uint64_t)year, 4, text + length);
  text[length++] = '-';
  length += write_unsigned((uint64_t)month, 2, text + length);
  text[length++] = '-';
  length += write_unsigned((uint64_t)day, 2, text + length);
  text[length] = '\0';
  return length;
}

int rfmt_reference(int type, int scale, uint32_t value, char *text)
{
  int32_t signed_value = (int32_t)value;
  float single;

  switch (type) {
  case REF_DECIMAL:
    return write_decimal(signed_value, scale, text);
  case REF_DATE:
    if (signed_value >= DATE_FIRST && signed_value <= DATE_LAST)
      return write_date(signed_value, text);
    return write_int32(signed_value, text);
  case REF_FP32:
    memcpy(&single, &value, sizeof single);
    /* glibc prints -nan for a set sign bit, but every NaN field is nan */
    if (isnan(single))
      return snprintf(text, 32, "nan");
    return snprintf(text, 32, "%.9g", (double)single);
  default:
    return write_int32(signed_value, text);
  }
}
