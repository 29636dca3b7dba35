/* Reference text of numeric fields */

#ifndef RFMT_REFERENCE_H
#define RFMT_REFERENCE_H

#include <stdint.h>

#ifdef __cplusplus
extern "C" {
#endif

enum {
  REF_INT32   = 0,
  REF_DECIMAL = 1,
  REF_DATE    = 2,
  REF_FP32    = 3
};

/* Write the field text of one value to text (at least 32 bytes) and return its length. */
int rfmt_reference(int type, int scale, uint32_t value, char *text);

#ifdef __cplusplus
}
#endif

#endif
